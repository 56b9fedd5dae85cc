# ECO REPAIR
# The repair round on the extracted routed wires: clock leaves, slew and load, setup and hold.
# Its database keeps the old wires of every unchanged net; flow/eco.tcl routes the rest.
read_db $::env(PNR_DIR)/9_droute.odb
source flow/common.tcl
source flow/extract.tcl
source flow/clock_balance.tcl
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_thread_count $::env(PNR_ROUTE_THREADS)

set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
set parasitics $::env(PNR_DIR)/eco_parasitics
file mkdir $reports

source flow/eco_report.tcl

# The connections of every signal net, to find the nets that a repair touched.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

# ROUTED TIMING
extract_corners $::env(PNR_DIR)/9_droute.odb $parasitics/before
report_timing_state before

# REPAIR ROUND
# Only new and resized cells move: every other cell is locked through the legalization. The wires of
# each net whose pins changed or moved are taken out and routed again.
set before [net_pins]
set masters {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# CLOCK LEAVES
# The early leaves of the routed tree are delayed toward the latest sinks on the extracted wires,
# and leaf drivers whose sinks see more than 140 ps at the typical corner are upsized. The sizing
# comes second, because the timer's pins of a swapped cell do not map back to the database until
# the next placement. The tree stage's balancing buffers keep their names, so the new ones are
# numbered on from the highest of them.
set ::clock_balance_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_balance_([0-9]+)$} [$inst getName] -> number]} {
    set ::clock_balance_buffers [expr {max($::clock_balance_buffers, $number)}]
  }
}
balance_clock_leaves 0.6 0.25
size_slow_clock_drivers typical 0.14

# DATA
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 2000
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# Run 16's first round unlocked every cell here, and the legalization moved enough of them to leave
# 1,551 nets to route again and a flop's reset pin without an access point (DRT-1231).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"
      && (![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName])} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $changed nets to route again"
write_db $::env(PNR_DIR)/9_eco_repair.odb
