# OPEN NETS
# Writes to PNR_OPEN_NETS_FILE the signal nets of PNR_OPEN_NETS_ODB that join two or more pins and
# have no wires: the ECO diode stage (flow/eco_diodes.tcl) routes them again or drops the round.
read_db $::env(PNR_OPEN_NETS_ODB)
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend names [$net getName]
  }
}
set file [open $::env(PNR_OPEN_NETS_FILE) w]
puts $file [join $names "\n"]
close $file
puts "open nets: [llength $names]"
