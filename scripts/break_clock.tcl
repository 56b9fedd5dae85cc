read_db $::env(PNR_CHECK_ODB)

# Eight delay cells ahead of the queue SRAM's clock pin, about 4 ns at the slow corner.
set block [ord::get_db_block]
set pin [[$block findInst u_queue.u_macro] findITerm clk0]
set net [$pin getNet]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
lassign [$pin getAvgXY] found x y
$pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $master broken_delay_$index]
  set output [odb::dbNet_create $block broken_delay_net_$index]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation $x [expr {$y - 20000}]
  $cell setPlacementStatus PLACED
  set net $output
}
$pin connect $net
write_db $::env(PNR_BROKEN_ODB)
