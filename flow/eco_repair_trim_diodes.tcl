# ECO REPAIR WITH THE CLOCK TREE TRIMMED AGAIN AND DIODES
# The ninth round's trim (flow/eco_repair_trim.tcl) once more on a routed result, whose own routing
# moved some sinks out of the window again, then diodes at each pin that the input's antenna report
# (PNR_DIODE_REPORT) marks over the rule (flow/eco_pin_diodes.tcl). The base's tenth and eleventh
# rounds (flow/pnr.mk).
source flow/eco_clock_trim.tcl
source flow/eco_pin_diodes.tcl
proc eco_round_edits {} {
  upvar 1 locked locked
  trim_clock_extremes 0.60 0.15
  set removed [remove_unloaded_clock_buffers]
  set locked [lmap inst $locked {expr {$inst in $removed ? [continue] : $inst}}]
  # The diodes come after the trim: a new pin on an extracted net leaves the timer without that
  # net's wires, and the trim's first try, with the diodes first, read the tree 0.26 ns shorter.
  diodes_at_antenna_pins $::env(PNR_DIODE_REPORT) 20 200
}
source flow/eco_repair_nolp.tcl
