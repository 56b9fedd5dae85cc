read_db $::env(PNR_DIR)/2_floorplan.odb
source flow/common.tcl

# SCAN FLOPS
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name as its
# scan twin. Shift enable is scan_en. Scan data loops back from the flop's own output until the
# chains are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "no scan flop for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_loop]
  }
  [$inst findITerm SCD] connect [$output getNet]
  incr replaced
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan replacement: $replaced flops rebuilt as scan flops, $plain plain flops left"
if {$plain > 0} {
  error "plain flops remain after scan replacement"
}

write_db $::env(PNR_DIR)/3_scan.odb
