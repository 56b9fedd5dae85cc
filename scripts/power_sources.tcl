read_db $::env(PNR_CHECK_ODB)

# The met5 straps end on the west and east die edges, where the chip's straps continue them. Each
# end is a feed point for the IR check, printed as the [power] sources of the sign-off configuration.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] == [$die xMin]} {
        lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / double($dbu) + 1.0}] $y]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / double($dbu) - 1.0}] $y]
      }
    }
  }
  if {[llength $points] == 0} {
    error "no met5 strap of $name reaches the die edge"
  }
  puts "sources.$name = \[[join [lsort -unique -dictionary $points] {, }]\]"
}
