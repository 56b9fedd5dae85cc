# ECO REPAIR ON CALIBRATED WIRE ESTIMATES
# The repair round of flow/eco_repair.tcl, with the placement estimates of signal wires scaled to
# what extraction gives on this layout. The platform's estimate takes met1's 0.172 fF/um; on the
# final revision's second ECO round (9_eco2) the extracted wire capacitance of the 6,000 nets with
# 50 to 800 um of half-perimeter was 1.27 to 1.43 times the placement estimate (1.34 for 200 to
# 400 um), and the repair's two changed nets on the worst path were timed at 0.126 and 0.063 pF
# where extraction then gave 0.181 and 0.122 pF: the round ended at +0.078 ns in the repair and
# -0.293 ns extracted (runs, record 21). Each estimate here uses 1.35 times met1's capacitance;
# the resistance stays met1's, which is above that of met2 to met4, where long nets run.
set shaper_signal_wire_capacitance [expr {1.35 * 1.72375e-04}]
rename estimate_parasitics shaper_estimate_parasitics
proc estimate_parasitics {args} {
  set_wire_rc -signal -resistance 8.929e-04 -capacitance $::shaper_signal_wire_capacitance
  uplevel 1 [list shaper_estimate_parasitics {*}$args]
}
source flow/eco_repair.tcl
