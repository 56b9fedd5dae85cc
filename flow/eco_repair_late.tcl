# ECO REPAIR WITH LATE CLOCKS ADVANCED
# The repair round of flow/eco_repair_nolp.tcl, whose edits (eco_round_edits, called by
# flow/eco_repair.tcl on the extracted wires) first (flow/eco_late_ports.tcl)
#  - give each setup miss at ss whose data pin a hold delay cell drives a faster delay cell, where
#    setup then keeps 0.05 ns and hold 0.10 ns at every corner;
#  - move the clock of the launching register of each setup miss still left one tree level higher
#    (its leaf driver, or the register alone), where the sinks moved have the gain plus 0.15 ns of
#    setup slack and no port register comes more than 0.45 ns before the mean;
#  - give the slowest stages of each setup miss still left the next drive strength of their own
#    function, where the endpoint gains and no worst setup or hold slack falls (up to 60 cells);
#  - buffer, beside the driver, the far loads of each pin over its slew limit at ss;
#  - move the clock of each port register later than 0.45 ns after the mean arrival, at some corner,
#    one tree level higher in the same way: 0.05 ns inside sign-off's 0.5 ns for the routing of the
#    moved nets.
# The final revision's eighth and ninth rounds (flow/final.mk), with the setup repair left out as in
# its sixth and seventh (flow/eco_setup_moves.tcl).
source flow/eco_setup_moves.tcl
source flow/eco_late_ports.tcl
proc eco_round_edits {} {
  relieve_delay_cells_on_setup_misses 0.10 0.05
  advance_setup_miss_launches 0.15 0.45
  upsize_on_setup_misses 0.05 0.10 60
  buffer_far_loads_over_slew sky130_fd_sc_hd__buf_8 50
  advance_late_port_registers 0.45 0.15
}
source flow/eco_repair_nolp.tcl
