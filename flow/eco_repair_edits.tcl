# ECO REPAIR WITH PORT CLOCK AND SRAM LOAD EDITS
# The repair round of flow/eco_repair_nolp.tcl, whose edits (eco_round_edits, which
# flow/eco_repair.tcl calls on the extracted wires before any new net is estimated) first
#  - put a clock delay cell ahead of each port register that the clock reaches more than 0.40 ns
#    before the mean arrival at some corner (flow/eco_port_clock.tcl): 0.1 ns inside sign-off's
#    0.5 ns, for the routing of the new nets and the hold repairs that follow. This comes first,
#    while every clock net still has its extracted wires and before the copies below add nets
#    that have none;
#  - copy or move the clock drivers whose register clock pins are still over 140 ps at tt, with
#    their sinks halved into groups within 150 um on both sides (clone_slow_clock_drivers,
#    flow/clock_clone.tcl, which the clock stage of the third round ran with one cut direction);
#  - buffer at the pin each SRAM read data pin whose extracted load is over 85% of the views'
#    27.56 fF (flow/eco_macro_loads.tcl), since sign-off's extraction read up to 8% more than the
#    flow's on such a net.
# The repair then times the new nets on placement estimates and repairs slew, load, setup and hold.
source flow/clock_clone.tcl
source flow/eco_port_clock.tcl
source flow/eco_macro_loads.tcl
proc eco_round_edits {} {
  sta::find_timing
  # clone_slow_clock_drivers names its copies clock_clone_N from ::clock_clone_count on; the clock
  # stage's copies already hold the first numbers (the final revision's round stopped on the name
  # clock_clone_1), so this round's number on after the highest.
  set ::clock_clone_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_clone_([0-9]+)$} [$inst getName] -> id]} {
      set ::clock_clone_count [expr {max($::clock_clone_count, $id)}]
    }
  }
  delay_early_port_registers 0.40
  clone_slow_clock_drivers typical 0.14 150 2d
  buffer_loaded_macro_outputs 0.02756 0.85 sky130_fd_sc_hd__buf_2
}
source flow/eco_repair_nolp.tcl
