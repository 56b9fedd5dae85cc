# ECO ROUTE OF THE TIE NETS
# The eighth round's route stage: routes the tie nets of flow/eco_tie_guides.tcl in detail along
# their new guides among the kept wires, as flow/eco_route.tcl does, with the met4 obstructions of
# that stage in place, then takes the obstructions out (checking that each listed one is found) and
# writes ${stage}_route.odb.
set stage $::env(PNR_ECO_STAGE)
set reports $::env(PNR_DIR)/reports
file mkdir $reports $::env(PNR_DIR)/logs
source flow/eco_attempts.tcl

set blocked $::env(PNR_DIR)/${stage}_blocked.odb
set left [eco_route $stage $::env(PNR_DIR)/${stage}_repair.odb $blocked $::env(PNR_DIR)/${stage}_repair.guide 0]
puts "ECO: [antenna_count $stage] nets over the antenna rule after routing"

read_db $blocked
set block [ord::get_db_block]
set file [open $::env(PNR_DIR)/${stage}_obstructions.txt]
set listed [split [string trim [read $file]] "\n"]
close $file
set taken 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set line "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[lsearch -exact $listed $line] < 0} {
    error "tie route: obstruction $line is not one of the round's"
  }
  odb::dbObstruction_destroy $obstruction
  incr taken
}
if {$taken != [llength [lsearch -all -inline -not -exact $listed ""]]} {
  error "tie route: $taken obstructions taken out, [llength $listed] listed"
}
puts "tie route: $taken met4 obstructions taken out"
write_db $::env(PNR_DIR)/${stage}_route.odb
file delete $blocked
