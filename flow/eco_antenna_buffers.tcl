# BUFFERS AT THE PINS OVER THE ANTENNA RULE
# After the sixth round's diodes, the base's antenna report kept five pins over the rule (runs,
# record 23): two of contract 0's address pins, whose 24 and 2 diodes within 15 um did not lift
# the allowed ratio enough for the 550 to 700 um of wire from their buf_16 drivers (the SRAMs'
# pins count 0.06 um2 of gate area, from the run-time LEF copy), two buffer inputs 300 to 880 um
# from their drivers, and contract 1's unused read clock, whose tie cell sits 422 um from the pin
# on the macro's north edge, where no row lies. buffer_antenna_pins puts a buffer at each such pin
# (other than a tie cell's) that then drives that pin alone over a short wire, so that the long
# wire ends at the buffer's input, whose gate area is the buffer's (0.7425 um2 for buf_8, 12 times
# an SRAM pin's), with a diode beside it (flow/eco_pin_diodes.tcl). The buffer and the diode are
# legalized with every other placed cell locked; the round's repair then times the new stage.
proc buffer_antenna_pins {report buffer_cell cell_distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "antenna buffers: no $buffer_cell"
  }
  set id 0
  foreach inst [$block getInsts] {
    if {[regexp {^antenna_buffer_([0-9]+)$} [$inst getName] -> n]} {
      set id [expr {max($id, $n)}]
    }
  }
  set buffers {}
  set skipped 0
  foreach iterm [antenna_report_iterms $report] {
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver [net_driver_master $net]
    if {$driver ne "" && [string match *conb_* [$driver getName]]} {
      puts "antenna buffers: $pin is tied by [$driver getName] on [$net getName], left as it is"
      incr skipped
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "antenna buffers: $pin has no shape"
    }
    incr id
    set buffer [odb::dbInst_create $block $master antenna_buffer_$id]
    set output [odb::dbNet_create $block antenna_buffer_net_$id]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    new_pin_diodes [$buffer findITerm A] 1 $cell_distance
    lappend buffers [list $buffer $pin $x $y]
  }
  legalize_pin_diodes [lmap entry $buffers {lindex $entry 0}]
  foreach entry $buffers {
    lassign $entry buffer pin x y
    lassign [$buffer getLocation] bx by
    puts [format "antenna buffers: %s drives %s from %.1f um away" [$buffer getName] $pin \
      [expr {(abs($bx - $x) + abs($by - $y)) / double([$block getDbUnitsPerMicron])}]]
  }
  puts "antenna buffers: [llength $buffers] buffers, $skipped tied pins left as they are"
  return [llength $buffers]
}
