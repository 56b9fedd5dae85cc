# ECO REPAIR WITHOUT THE LOW-POWER CLOCK INVERTERS
# The repair of flow/eco_repair_rc.tcl with sky130_fd_sc_hd__clkinvlp_* kept out. The final
# revision's fourth round sized a logic inverter on its worst path (_43095_, inv_1) up to a
# clkinvlp_4, which then took 1.57 ns behind a 1.57 ns input slew once its input net was routed
# again (runs, record 21); those cells are meant for low-power clock trees, not for setup repair.
# The cells are barred when the repair's first estimate is made, after the libraries are read.
rename estimate_parasitics shaper_estimate_parasitics_nolp
proc estimate_parasitics {args} {
  set_dont_use {sky130_fd_sc_hd__clkinvlp_*}
  uplevel 1 [list shaper_estimate_parasitics_nolp {*}$args]
}
source flow/eco_repair_rc.tcl
