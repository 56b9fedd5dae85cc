# ECO REPAIR WITH THE CLOCK TREE TRIMMED
# The repair round of flow/eco_repair_nolp.tcl, whose edits (eco_round_edits, called by
# flow/eco_repair.tcl on the extracted wires) first trim the clock tree's ends into a window of
# 0.60 ns at ss, with 0.15 ns of setup margin on every register that a move or delay reaches
# (flow/eco_clock_trim.tcl): 0.10 ns inside the specification's 0.7 ns for the routing of the
# changed clock nets. The base's ninth round (flow/pnr.mk).
source flow/eco_clock_trim.tcl
# A buffer left without loads goes, and leaves the list of placed cells that flow/eco_repair.tcl
# locks around the legalization (its variable `locked`, in the scope that calls this procedure).
proc eco_round_edits {} {
  upvar 1 locked locked
  trim_clock_extremes 0.60 0.15
  set removed [remove_unloaded_clock_buffers]
  set locked [lmap inst $locked {expr {$inst in $removed ? [continue] : $inst}}]
}
source flow/eco_repair_nolp.tcl
