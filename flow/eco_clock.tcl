# ECO CLOCK
# Copies or moves the clock drivers whose register clock pins see more than 140 ps of slew at the
# typical corner on the extracted wires of a routed ECO round (PNR_ECO_INPUT), by
# clone_slow_clock_drivers (flow/clock_clone.tcl). Only the moved and new cells are legalized; the
# nets whose pins changed lose their wires, and the next repair round (flow/eco_repair.tcl, which
# times them on placement estimates, and repairs hold) and its route stage route them again.
read_db $::env(PNR_DIR)/$::env(PNR_ECO_INPUT).odb
source flow/eco_setup.tcl
source flow/clock_balance.tcl
source flow/clock_clone.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(PNR_DIR)/$::env(PNR_ECO_INPUT)_parasitics/after/$corner.spef
}

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed [clone_slow_clock_drivers typical 0.14 150]
set destroyed 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO clock: [llength $changed] nets changed, $destroyed of them lost their wires"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
write_db $::env(PNR_DIR)/$::env(PNR_ECO_STAGE).odb
