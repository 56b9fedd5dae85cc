read_db $::env(PNR_VIEWS_ODB)
set folder $::env(PNR_VIEWS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# Every layer that holds a shape is obstructed over the whole block. The met5 straps are the supply pins, and they
# reach both end edges, where the chip's straps meet them.
write_abstract_lef -bloat_occupied_layers $folder/shaper.lef

# NETLISTS
write_verilog $folder/shaper.v
write_verilog -include_pwr_gnd $folder/shaper_pg.v

# PIN ORDER
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [concat {*}[lmap bpin [$term getBPins] { $bpin getBoxes }]]
  if {[llength $boxes] != 1} {
    error "[$term getName] has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set order [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set order [$box xMin]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set order [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set order [$box yMin]
  } else {
    set edge none
    set order 0
  }
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set direction [string tolower [$term getIoType]]
  set layer [[$box getTechLayer] getName]
  lappend pins [list [lsearch {north south west east none} $edge] $order [$term getName] $direction $edge $layer $x $y]
}

# North and south run from west to east, west and east from south to north.
set file [open $folder/shaper_pins.csv w]
puts $file "name,direction,edge,layer,x_um,y_um"
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  puts $file [join [lrange $pin 2 end] ,]
}
close $file
