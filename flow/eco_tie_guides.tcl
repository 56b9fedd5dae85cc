# ECO: TIE NETS ROUTED WITH A JUMPER AT THE PIN
# The eighth round's first stage. The seventh round left one net over the antenna rule on the base:
# the tie of contract 1's unused read clock (clk1), whose pin lies on met4 at the macro's north
# edge, where no row lies for a diode, a buffer or a tie cell, 422 um from its conb_1 in the
# channel; the global router took the net up the gap between two SRAMs on met4, so the whole run
# charges the pin's gate when met4 is etched (ratio 11,236 against 400; runs, record 23). Diodes
# cannot mend it: at the rule's diode allowance a diode_2 raises the limit to about 2,800.
#
# For each pin that the input's antenna report (PNR_DIODE_REPORT) marks over the rule, on a net
# driven by a tie cell and with a pin shape on met4, the net's guides in the input's guide file
# (PNR_TIE_GUIDES_INPUT) are moved from met4 to met2, the other vertical layer, except the guides
# over the pin itself; met2 and met3 guides are added over the pin, so the router climbs to met4
# only there. The long run then joins the pin's gate only through the short met4 jumper, which is
# the last layer etched. The net's wires are taken off, and the round's route stage
# (flow/eco_tie_route.tcl) routes it again along the new guides among the kept wires. No cell
# moves.
#
# Guides alone did not hold the router: on run 16's routed database it put the net back on met4 at
# the macro's edge, with met2 free in the same gap, and the seventh round's guides already had the
# run on met2 while its wire stayed on met4 (runs, record 24). So each long vertical guide away from
# the pin also gets a met4 routing obstruction over the free space between the macros beside it,
# one guide cell short of each end; the route stage takes the obstructions out again once the net
# is routed.
#
# Writes ${stage}_repair.odb (with the obstructions), ${stage}_repair.guide and
# ${stage}_obstructions.txt (one "layer x0 y0 x1 y1" line each), as a repair stage does.
source flow/eco_pin_diodes.tcl

set stage $::env(PNR_ECO_STAGE)
read_db $::env(PNR_DIR)/$::env(PNR_ECO_INPUT).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met4 [$tech findLayer met4]

# A master's box placed with its instance, for the orientations without a turn.
proc placed_box {inst x0 y0 x1 y1} {
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $h - $y1}] [expr {$x + $x1}] [expr {$y + $h - $y0}]] }
    MY { return [list [expr {$x + $w - $x1}] [expr {$y + $y0}] [expr {$x + $w - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $w - $x1}] [expr {$y + $h - $y1}] [expr {$x + $w - $x0}] [expr {$y + $h - $y0}]] }
    default { error "tie guides: [$inst getName] is turned ([$inst getOrient])" }
  }
}

# The tie nets of the report's pins, with the met4 shapes of their sink pins, in database units.
proc tie_nets_over_rule {report} {
  set nets {}
  foreach iterm [antenna_report_iterms $report] {
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver [net_driver_master $net]
    if {$driver eq "" || ![string match *conb_* [$driver getName]]} {
      puts "tie guides: $pin on [$net getName] has no tie cell driver, left as it is"
      continue
    }
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::met4} {
          lappend boxes [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$boxes eq {}} {
      puts "tie guides: $pin on [$net getName] has no met4 shape, left as it is"
      continue
    }
    puts "tie guides: $pin on [$net getName], tied by [$driver getName]"
    dict lappend nets [$net getName] {*}$boxes
  }
  return $nets
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# One net's guide lines with met4 moved to met2 away from its pins' shapes.
proc jumper_guides {name lines pin_boxes} {
  set out {}
  set moved 0
  set runs 0
  global moved_guides
  foreach line $lines {
    lassign $line x0 y0 x1 y1 layer
    set box [list $x0 $y0 $x1 $y1]
    set at_pin 0
    foreach pin $pin_boxes {
      if {[boxes_overlap $box $pin]} {
        set at_pin 1
      }
    }
    if {$layer eq "met4" && !$at_pin} {
      lappend out [list $x0 $y0 $x1 $y1 met2]
      incr moved
      set layer met2
    } else {
      lappend out $line
    }
    # A long vertical run away from the pin gets the obstruction beside it.
    if {$layer eq "met2" && !$at_pin && $y1 - $y0 > 2 * ($x1 - $x0)} {
      lappend moved_guides [list $x0 $y0 $x1 $y1]
      incr runs
    }
    if {$layer eq "met4" && $at_pin} {
      lappend out [list $x0 $y0 $x1 $y1 met3] [list $x0 $y0 $x1 $y1 met2]
    }
  }
  if {$runs == 0} {
    error "tie guides: $name has no long vertical guide away from its pins"
  }
  puts "tie guides: $name: $moved met4 guides moved to met2, $runs vertical runs to keep off met4"
  return [lsort -unique $out]
}

set ties [tie_nets_over_rule $::env(PNR_DIODE_REPORT)]
set moved_guides {}

# GUIDES
# The guide file holds, for each net, its name, a line "(", one line "x0 y0 x1 y1 layer" a guide
# and a line ")".
set file [open $::env(PNR_TIE_GUIDES_INPUT)]
set text [read $file]
close $file
set out [open $::env(PNR_DIR)/${stage}_repair.guide w]
set name ""
set lines {}
set changed 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  } elseif {$line eq "("} {
    set lines {}
  } elseif {$line eq ")"} {
    if {[dict exists $ties $name]} {
      set lines [jumper_guides $name $lines [dict get $ties $name]]
      incr changed
    }
    puts $out $name
    puts $out "("
    foreach guide $lines {
      puts $out [join $guide " "]
    }
    puts $out ")"
    set name ""
  } elseif {$name eq ""} {
    set name $line
  } elseif {[llength $line] == 5} {
    lappend lines $line
  } else {
    error "tie guides: unread line in $::env(PNR_TIE_GUIDES_INPUT): $line"
  }
}
close $out
if {$changed != [dict size $ties]} {
  error "tie guides: [dict size $ties] tie nets, [expr {$changed}] found in the guide file"
}

# OBSTRUCTIONS
# A moved guide's box, widened to the macros on either side whose height it overlaps (or to the
# core's edge), and shortened by the guide cell's width at each end.
proc guide_obstruction {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [$core xMin]
  set right [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set b [$inst getBBox]
    if {[$b yMax] <= $y0 || [$b yMin] >= $y1} {
      continue
    }
    if {[$b xMax] <= [expr {($x0 + $x1) / 2}]} {
      set left [expr {max($left, [$b xMax])}]
    } elseif {[$b xMin] >= [expr {($x0 + $x1) / 2}]} {
      set right [expr {min($right, [$b xMin])}]
    }
  }
  set cell [expr {$x1 - $x0}]
  return [list [expr {min($left, $x0)}] [expr {$y0 + $cell}] [expr {max($right, $x1)}] [expr {$y1 - $cell}]]
}

set out [open $::env(PNR_DIR)/${stage}_obstructions.txt w]
foreach box $moved_guides {
  set obstruction [guide_obstruction $box]
  lassign $obstruction x0 y0 x1 y1
  if {$y1 <= $y0} {
    continue
  }
  odb::dbObstruction_create $block $met4 $x0 $y0 $x1 $y1
  puts $out "met4 $obstruction"
  puts [format "tie guides: met4 obstruction %.2f %.2f %.2f %.2f um" {*}[lmap v $obstruction {expr {$v / 1000.0}}]]
}
close $out

# WIRES
foreach name [dict keys $ties] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "tie guides: [dict size $ties] tie nets to route again with a jumper at the pin"
write_db $::env(PNR_DIR)/${stage}_repair.odb
