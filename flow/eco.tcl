# ECO ANTENNAS AND TIMING
# Repairs the antennas of the ECO route stage's result (flow/eco_route.tcl) in diode rounds, and
# reports timing on the extracted result.
set stage $::env(PNR_ECO_STAGE)
set reports $::env(PNR_DIR)/reports
set parasitics $::env(PNR_DIR)/${stage}_parasitics
file mkdir $reports $::env(PNR_DIR)/logs
source flow/eco_attempts.tcl

set routed $::env(PNR_DIR)/${stage}_route.odb
set left [drc_count $reports/${stage}_drc.rpt]

# ANTENNAS
# Diodes go in beside the pins of each net over the rule, and the nets they join are routed again
# among the kept wires, in PNR_ECO_ANTENNA_ROUNDS rounds (flow/pnr.mk; a round takes about half an
# hour on 8 threads). A round that stops, or leaves more routing violations than the one before it,
# is not kept.
set rounds $::env(PNR_ECO_ANTENNA_ROUNDS)
set antenna_nets [antenna_count $stage]
puts "ECO: $antenna_nets nets over the antenna rule after routing"
for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
  set next $::env(PNR_DIR)/${stage}_antenna$round.odb
  if {[catch {eco_route ${stage}_antenna$round $routed $next "" 1} round_left]} {
    puts "ECO: antenna round $round not kept: $round_left"
    break
  }
  set round_nets [antenna_count ${stage}_antenna$round]
  puts "ECO: antenna round $round: $round_nets nets over the rule, $round_left routing violations"
  if {$round_left > $left} {
    puts "ECO: antenna round $round not kept: more routing violations than before it ($left)"
    break
  }
  set routed $next
  set left $round_left
  set antenna_nets $round_nets
}
puts "ECO: kept $routed with $left routing violations and $antenna_nets nets over the antenna rule"

# TIMING AFTER THE ECO
source flow/eco_close.tcl
