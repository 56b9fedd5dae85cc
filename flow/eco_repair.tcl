# ECO REPAIR
# One repair round on the extracted wires of a routed database (PNR_ECO_INPUT): clock drivers, slew
# and load, setup and hold. Only new and resized cells move. The database keeps the wires of every
# unchanged net; flow/eco_route.tcl routes the rest in detail, along the guides written here, and
# flow/eco.tcl reports the routed result.
read_db $::env(PNR_DIR)/$::env(PNR_ECO_INPUT).odb
source flow/eco_setup.tcl
source flow/clock_balance.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

set block [ord::get_db_block]
set stage $::env(PNR_ECO_STAGE)
set reports $::env(PNR_DIR)/reports
set parasitics $::env(PNR_DIR)/${stage}_parasitics
file mkdir $reports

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
extract_corners $::env(PNR_DIR)/$::env(PNR_ECO_INPUT).odb $parasitics/before
report_timing_state ${stage}_before

# REPAIR ROUND
# Every placed cell is locked through the legalization, so that only new and resized cells move;
# a cell that moves under the routed wires of unchanged nets gives the detailed router shorts
# that it must clear by ripping those nets up.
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

# CLOCK DRIVERS
# Leaf drivers whose sinks see more than 140 ps of slew at the typical corner are upsized. The leaf
# balancing of the tree stage is not repeated here: on the final revision's routed database it put
# 975 buffers on 548 leaf nets, more new wiring than a round that keeps the routed wires can carry.
size_slow_clock_drivers typical 0.14

# EDITS OF A ROUND
# A round's own script may define eco_round_edits, which runs here, on the extracted wires and before
# any new net is estimated (flow/eco_repair_ports.tcl).
if {[llength [info procs eco_round_edits]] > 0} {
  eco_round_edits
}

# PARASITICS OF NEW AND CHANGED NETS
# Every net gets a placement estimate, and then the extracted parasitics of its routed wires again;
# the repair re-estimates from the placement each net that it changes or makes. Without the
# estimates a new net had no wire at all (EST-0027, wire load models): the base's first round put a
# clkbuf_1 (wire14298) on a 615 um net to contract 0's addr0[8], timed at 0.007 pF in the repair and
# extracted at 0.161 pF after routing, -1.881 ns (runs, record 20). With the estimates the same
# repair gives that net a buf_16 and 0.138 pF of wire. The estimates come after the clock drivers'
# sizing, which would otherwise leave nets marked for estimation and stop the repair (EST-0104).
estimate_parasitics -placement
foreach corner {slow typical fast} {
  read_spef -corner $corner $parasitics/before/$corner.spef
}

# DATA
# The new and changed nets are timed on placement estimates until they are routed and extracted, so
# a second round on the routed result follows (flow/pnr.mk).
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 2000
repair_timing -hold -hold_margin 0.05
report_timing_state ${stage}_repaired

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
write_db $::env(PNR_DIR)/${stage}_repair.odb

# GUIDES
# Global routing in incremental mode on a routed database counts no demand of the routed wires
# (1.6% of the resources in use, against 17.1% for the whole block), so the changed nets' guides
# ran through full regions and the detailed routing began at 19,201 violations (runs, record 18).
# The guides therefore come from a global route of every net on this session's copy, from which
# the wires are taken out after the database above is written; the detailed router keeps the routed
# wires of the database and routes the changed nets along these guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.05
global_route -verbose -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/${stage}_congestion.rpt
write_guides $::env(PNR_DIR)/${stage}_repair.guide
