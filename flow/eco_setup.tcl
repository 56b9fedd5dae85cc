# ECO TIMING SET-UP
# The start that every ECO stage shares once it has read its database: libraries, corners and
# threads (flow/common.tcl), the extraction procedures (flow/extract.tcl) and the timing report
# (flow/eco_report.tcl), then the function mode's constraints on the built clock tree, with
# propagated clocks and the platform's wire estimates.
source flow/common.tcl
source flow/extract.tcl
source flow/eco_report.tcl
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
