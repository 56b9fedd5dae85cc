# ECO REPAIR WITH DIODES AT THE PINS OVER THE ANTENNA RULE
# The repair round of flow/eco_repair_nolp.tcl, whose edits (eco_round_edits, which
# flow/eco_repair.tcl calls on the extracted wires before any new net is estimated) put diodes at
# each pin that the input's antenna report (PNR_DIODE_REPORT) marks over the rule
# (flow/eco_pin_diodes.tcl): within 20 um of a standard cell's pin, within 200 um of an SRAM's. The
# repair then times the changed nets on placement estimates and repairs slew, load, setup and hold;
# the route stage routes the nets with new diodes again. PNR_ECO_SETUP_REPAIR = 0 leaves the setup
# repair out (flow/eco_setup_moves.tcl).
source flow/eco_setup_moves.tcl
source flow/eco_pin_diodes.tcl
proc eco_round_edits {} {
  diodes_at_antenna_pins $::env(PNR_DIODE_REPORT) 20 200
}
source flow/eco_repair_nolp.tcl
