# ECO DIODES
# Diode rounds on the routed database of an ECO round (PNR_DIODE_INPUT, the round's stage name):
# diodes go in beside the pins of each net over the antenna rule, and the nets that they join are
# routed again among the kept wires, in PNR_DIODE_ROUNDS rounds. Every routing attempt reads the
# guides of the repair stage that made the input (PNR_DIODE_GUIDES), which come from a global route
# of every net: the nets that a round takes the wires off (those with new diodes, and those of a
# cell whose pin found no access point in an attempt before) are then routed along them. Without
# guides the router left such nets without wires: six in the final revision's round after the first
# ECO round, one of them a clock leaf, and the base's round stopped with DRT-0206 (runs, record 20).
# A round that stops, or leaves more routing violations than the one before it, is not kept.
set stage $::env(PNR_ECO_STAGE)
set input $::env(PNR_DIODE_INPUT)
set guides $::env(PNR_DIODE_GUIDES)
set reports $::env(PNR_DIR)/reports
set parasitics $::env(PNR_DIR)/${stage}_parasitics
file mkdir $reports $::env(PNR_DIR)/logs
source flow/eco_attempts.tcl
if {![file exists $guides]} {
  error "ECO diodes: no guide file $guides"
}

# The nets of a database that join two or more pins and have no wires.
proc open_nets {odb label} {
  set ::env(PNR_OPEN_NETS_ODB) $odb
  set ::env(PNR_OPEN_NETS_FILE) $::env(PNR_DIR)/${label}_open.txt
  exec openroad -no_init -exit flow/open_nets.tcl >& $::env(PNR_DIR)/logs/${label}_open.log
  set file [open $::env(PNR_OPEN_NETS_FILE)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not $names {}]
}

set routed $::env(PNR_DIR)/${input}.odb
set left [drc_count $reports/${input}_drc.rpt]
set antenna_nets [antenna_count $input]
puts "ECO diodes: $input has $antenna_nets nets over the antenna rule and $left routing violations"
for {set round 1} {$round <= $::env(PNR_DIODE_ROUNDS) && $antenna_nets > 0} {incr round} {
  set next $::env(PNR_DIR)/${stage}_round$round.odb
  if {[catch {eco_route ${stage}_round$round $routed $next $guides 1} round_left]} {
    puts "ECO diodes: round $round not kept: $round_left"
    break
  }
  # The nets of a cell whose pin found no access point lose their wires in the retry, and the
  # router left six of them without wires in a round on the final revision, even along the guide
  # file (runs, record 21); they are routed once more here, as the route stage routes the changed
  # nets, and a round that still leaves a net open is not kept.
  set open [open_nets $next ${stage}_round$round]
  if {[llength $open] > 0} {
    puts "ECO diodes: round $round left [llength $open] nets without wires: $open; routing them again"
    set again $::env(PNR_DIR)/${stage}_round${round}_open.odb
    if {[catch {eco_route ${stage}_round${round}_open $next $again $guides 0} round_left]} {
      puts "ECO diodes: round $round not kept: $round_left"
      break
    }
    set open [open_nets $again ${stage}_round${round}_open]
    if {[llength $open] > 0} {
      puts "ECO diodes: round $round not kept: [llength $open] nets still without wires: $open"
      break
    }
    file rename -force $again $next
    file copy -force $::env(PNR_DIR)/${stage}_round${round}_open_antenna.txt $::env(PNR_DIR)/${stage}_round${round}_antenna.txt
  }
  set round_nets [antenna_count ${stage}_round$round]
  puts "ECO diodes: round $round: $round_nets nets over the rule, $round_left routing violations"
  if {$round_left > $left} {
    puts "ECO diodes: round $round not kept: more routing violations than before it ($left)"
    break
  }
  set routed $next
  set left $round_left
  set antenna_nets $round_nets
}
puts "ECO diodes: kept $routed with $left routing violations and $antenna_nets nets over the antenna rule"

# TIMING WITH THE DIODES
source flow/eco_close.tcl
