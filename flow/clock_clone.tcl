# CLOCK DRIVER CLONES
# Register clock pins may see at most 150 ps of slew at the typical corner. On the final revision's
# routed database 583 pins were over it, behind 57 drivers that were all clkbuf_16 already: leaf
# nets of 11 to 16 sinks spread over up to 490 um (the clock gates' leaves of the departure
# shadows, the leaf balancing buffers of the tree stage), and three SRAM clock buffers placed 510 to
# 660 um from their only sink (runs, record 21). A larger driver does not exist, and a buffer stage
# below the driver (split_slow_clock_nets) delays its sinks by that stage. Here the sinks of such a
# driver are cut along the net's longer side into groups of at most SPAN um, the driver moves to the
# middle of the first group, and each other group gets a copy of the driver, fed from the driver's
# input net, in its middle: every sink keeps the same number of stages from the root. With SPLIT
# 2d, the sinks are halved along the longer side of their box, again and again, until every group
# lies within SPAN um on both sides: cut along one side only, the final revision's copies still
# served sinks up to 400 um apart across it, and 43 clock pins stayed over the limit (runs,
# record 21).

# The cell's input pins that carry the clock or its enable, and its output.
proc clock_clone_pins {master} {
  if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
    return {{A} X}
  }
  return {}
}

# A point moved out of every macro's box (with a 2 um gap) and into the core, to the nearest side.
proc clock_clone_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set gap 2000
  set x [expr {min(max($x, [$core xMin] + $gap), [$core xMax] - $gap)}]
  set y [expr {min(max($y, [$core yMin] + $gap), [$core yMax] - $gap)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x > $x0 - $gap && $x < $x1 + $gap && $y > $y0 - $gap && $y < $y1 + $gap} {
      set moves [list [list [expr {$x - $x0 + $gap}] [expr {$x0 - $gap}] $y] \
        [list [expr {$x1 + $gap - $x}] [expr {$x1 + $gap}] $y] \
        [list [expr {$y - $y0 + $gap}] $x [expr {$y0 - $gap}]] \
        [list [expr {$y1 + $gap - $y}] $x [expr {$y1 + $gap}]]]
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move - nx ny
        if {$nx >= [$core xMin] && $nx <= [$core xMax] && $ny >= [$core yMin] && $ny <= [$core yMax]} {
          set x $nx
          set y $ny
          break
        }
      }
    }
  }
  return [list $x $y]
}

# The groups of loads ({x y iterm} each) halved along the longer side of their box until each
# group's box is at most span (database units) on both sides.
proc clock_clone_split {loads span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || max($width, $height) <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_clone_split [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [clock_clone_split [lrange $sorted $half end] $span]
}

# Returns the nets whose wires no longer match their pins (the drivers' input and output nets, and
# the copies' output nets); the moved and new cells are left PLACED for the legalizer.
proc clone_slow_clock_drivers {corner limit span {split 1d}} {
  set block [ord::get_db_block]
  set changed {}
  set drivers {}
  foreach pin [get_pins -quiet {*/CLK u_*.u_macro/clk0 u_*.u_macro/clk1}] {
    if {[corner_slew $pin $corner] <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  set cloned 0
  set moved 0
  set copies 0
  set skipped {}
  foreach name [lsort [dict keys $drivers]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [clock_clone_pins [$master getName]] inputs output
    if {$output eq ""} {
      lappend skipped $name
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend skipped $name
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$split eq "2d"} {
      set group_list [clock_clone_split $loads [expr {round($span * 1000)}]]
    } else {
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$width >= $height ? 0 : 1}]
      set count [expr {min([llength $loads], max(1, int(ceil(max($width, $height) / ($span * 1000.0)))))}]
      set loads [lsort -integer -index $axis $loads]
      set size [expr {int(ceil([llength $loads] / double($count)))}]
      set group_list {}
      for {set group 0} {$group < $count} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {$members ne {}} {
          lappend group_list $members
        }
      }
    }
    set groups [llength $group_list]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lindex $group_list $group]
      set x 0
      set y 0
      foreach load $members {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
      }
      lassign [clock_clone_point [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] x y
      if {$group == 0} {
        set target $inst
      } else {
        set id [incr ::clock_clone_count]
        set target [odb::dbInst_create $block $master clock_clone_$id]
        foreach input $inputs {
          [$target findITerm $input] connect [[$inst findITerm $input] getNet]
        }
        set branch [odb::dbNet_create $block clock_clone_net_$id]
        $branch setSigType CLOCK
        [$target findITerm $output] connect $branch
        foreach load $members {
          [lindex $load 2] disconnect
          [lindex $load 2] connect $branch
        }
        lappend changed $branch
        incr copies
      }
      $target setPlacementStatus PLACED
      $target setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    foreach input $inputs {
      lappend changed [[$inst findITerm $input] getNet]
    }
    lappend changed $net
    if {$groups > 1} {
      incr cloned
    } else {
      incr moved
    }
  }
  puts "clock clones: $cloned drivers copied ($copies copies), $moved moved to their sinks;\
    not handled (not a clock buffer, or driving a port): [llength $skipped] $skipped"
  return [lsort -unique $changed]
}
