# ECO REPAIR WITH BUFFERS AT THE PINS OVER THE ANTENNA RULE
# The repair round of flow/eco_repair_nolp.tcl, whose edits (eco_round_edits, called by
# flow/eco_repair.tcl on the extracted wires) put a buf_8 and a diode at each pin that the input's
# antenna report (PNR_DIODE_REPORT) still marks over the rule after the diodes of the round before
# (flow/eco_antenna_buffers.tcl).
source flow/eco_setup_moves.tcl
source flow/eco_pin_diodes.tcl
source flow/eco_antenna_buffers.tcl
proc eco_round_edits {} {
  buffer_antenna_pins $::env(PNR_DIODE_REPORT) sky130_fd_sc_hd__buf_8 20
}
source flow/eco_repair_nolp.tcl
