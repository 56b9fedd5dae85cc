# ECO ROUTE
# Routes in detail, along the guides of the repair stage's global route, every net of the placement
# that the repair round of flow/eco_repair.tcl left, and reports timing on the extracted result.
set stage $::env(PNR_ECO_STAGE)
read_db $::env(PNR_DIR)/${stage}_repair.odb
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
set parasitics $::env(PNR_DIR)/${stage}_parasitics
file mkdir $reports

read_guides $::env(PNR_DIR)/${stage}_repair.guide
set_routing_layers -signal met1-met4 -clock met3-met4

# Routing only the changed nets among the kept wires did not converge on this block: along these
# guides the base's 755 changed nets began at 9,744 violations and held above 10,000 after a stop
# on a pin without an access point (DRT-1231), and the final revision's 500 began at 21,218 and
# held near 9,000 from the fourth pass (runs, record 19). Every signal wire is therefore taken out
# and the whole block routed along the guides, which the global route gave without overflow.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1

# ANTENNAS
# Every diode round after routing that kept the routed wires held near 5,000 violations (runs,
# record 16), so the diodes are those of the global-route stage and the nets over the rule are
# reported and listed.
set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_final.rpt]
puts "ECO: $antenna_nets nets over the antenna rule after routing"
global_connect
write_db $::env(PNR_DIR)/${stage}.odb

# TIMING AFTER THE ECO
extract_corners $::env(PNR_DIR)/${stage}.odb $parasitics/after
report_timing_state ${stage}_after
report_clock_skew -digits 3 > $reports/${stage}_skew.rpt
