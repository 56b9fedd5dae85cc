# ECO STAGE CLOSE
# The end that the routing ECO stages share (flow/eco.tcl, flow/eco_diodes.tcl): the kept routed
# database ($routed) is read, joined to the supplies and written as the stage's database
# (${stage}.odb), then extracted at each corner into $parasitics/after, with its timing and clock
# skew reported into $reports. The calling script sets routed, stage, parasitics and reports.
read_db $routed
source flow/eco_setup.tcl
global_connect
write_db $::env(PNR_DIR)/${stage}.odb
extract_corners $::env(PNR_DIR)/${stage}.odb $parasitics/after
report_timing_state ${stage}_after
report_clock_skew -digits 3 > $reports/${stage}_skew.rpt
