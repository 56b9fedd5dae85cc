# ECO ROUTE
# Routes the placement that the repair round of flow/eco_repair.tcl left, repairs antennas on the
# routed wires, and reports timing on the extracted result.
read_db $::env(PNR_DIR)/9_eco_repair.odb
source flow/common.tcl
source flow/extract.tcl
source flow/eco_report.tcl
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

# GLOBAL ROUTE
# Routing only the changed nets stalled twice on run 16, near 4,700 violations after 14 passes,
# with and without fresh guides for them. Every signal wire is therefore taken out, and the nets
# are routed globally and in detail again with the global-route stage's settings, as the first
# routing converged.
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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -verbose -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/eco_congestion.rpt
repair_antennas -iterations 5 -ratio_margin 50
check_placement -verbose
write_guides $::env(PNR_DIR)/9_eco.guide
read_guides $::env(PNR_DIR)/9_eco.guide

# The router rips up unchanged nets near the changes, and can then stop on a pin of an unchanged
# cell for which it holds no access point (DRT-1231, seen on run 16 at the reset pin of
# u_regs.g_counter[2].value[4]). The wires of every net on that cell are then taken out too, so that
# the router computes the cell's pin access afresh, and the routing runs again, at most eight
# times. Any other stop ends the stage.
proc route_changed_nets {report} {
  set block [ord::get_db_block]
  set tries 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $tries
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin] || [incr tries] > 8} {
      error "detailed routing stopped: $message"
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "detailed routing stopped on $pin, a cell that the database does not hold"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
    puts "ECO: no access point on $pin (try $tries); routing again without the wires of [join $nets {, }]"
  }
}

set tries [route_changed_nets $reports/eco_drc.rpt]
puts "ECO: routed after $tries stops on pin access"

# ANTENNAS
# A second detailed routing in run 16's ECO, for 211 diodes after the whole block had routed clean,
# began at 12,359 violations and held above 5,000, as every routing that kept routed wires on this
# block has done. Diodes therefore go in only at the global route above, with a margin of 50% since
# 105 nets broke the rule on the routed wires at 30%, and the nets left over are reported.
set antenna_nets [check_antennas -report_file $reports/eco_antenna_final.rpt]
puts "ECO: $antenna_nets nets over the antenna rule after routing"
global_connect
write_db $::env(PNR_DIR)/9_eco.odb

# TIMING AFTER THE ECO
extract_corners $::env(PNR_DIR)/9_eco.odb $parasitics/after
report_timing_state after
report_clock_skew -digits 3 > $reports/eco_skew.rpt
