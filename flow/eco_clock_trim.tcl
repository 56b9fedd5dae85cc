# CLOCK TREE TRIM OF A ROUTED ROUND
# The specification holds the core clock's skew within 0.7 ns across the block (requirements,
# targets; the project's clock check measures it over every register and SRAM clock pin on the
# flow's extraction). The base's tree after its eighth round spread over 1.055 ns at ss, with two
# regions at its ends: leaves of the register subtree up to 0.53 ns before the mean at the east of
# the channel (x 2,430 to 2,760 um), and the leaves that the third round's balancing added up to
# 0.52 ns after it in the middle (x 1,990 to 2,190 um, y 458 to 553 um) (runs, record 25). A leaf
# balancing of the whole tree put 975 buffers on 548 leaf nets and made setup worse (runs,
# record 19); this trim moves only the subtrees at the ends, each as a whole, at its highest node
# that can move:
#  - a window of `width` ns at ss is placed where it leaves the fewest sinks outside;
#  - a subtree whose sinks all lie after the window and would all lie inside it one tree level
#    higher moves there (its root buffer to its parent's input net, with the antenna diodes beside
#    its input), where each of its registers has the gain plus `margin` of setup slack on its inputs;
#  - a subtree whose sinks all lie before the window gets a clock delay cell ahead of its root
#    buffer, the first of the ladder that brings its earliest sink inside the window without its
#    latest passing it, where each of its registers has the delay plus `margin` of setup slack on
#    the paths it launches;
#  - a subtree is the largest around an outside sink that meets these tests; its root is a plain
#    buffer or a clock gate (whose enable then counts among the inputs), its parent a plain buffer
#    that keeps another load, and a moved root's new net has a plain buffer for its driver;
#  - a sink that no subtree covers moves or is delayed alone under the same tests; what is still
#    outside is listed.
# The round's hold repair then mends the hold that the moves take, and its route stage routes the
# changed clock nets.

source flow/eco_late_ports.tcl

set clock_trim_cells {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

# The clock sinks of the project's clock check: register clock pins (clock gates aside) and the
# SRAMs' clock pins, by full name.
proc clock_trim_sinks {} {
  set sinks [eco_clock_sinks]
  foreach pin [get_pins -quiet {u_*.u_macro/clk0 u_*.u_macro/clk1}] {
    dict set sinks [get_full_name $pin] $pin
  }
  return $sinks
}

# The tree above each sink: for each sink, its chain of driving instances from the leaf up.
proc clock_trim_chains {sinks} {
  set chains {}
  dict for {name pin} $sinks {
    set chain {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver [eco_net_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      lappend chain [$inst getName]
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
      }
      if {$iterm eq "NULL"} {
        break
      }
    }
    dict set chains $name $chain
  }
  return $chains
}

# The least setup slack on the outputs of an instance (the paths it launches).
proc clock_trim_launch_room {inst} {
  set room 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $room} {
      set room $slack
    }
  }
  return $room
}

# The least setup slack on the inputs of an instance, its clock pins aside.
proc clock_trim_capture_room {inst} {
  set room 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK GATE clk0 clk1}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $room} {
      set room $slack
    }
  }
  return $room
}

# The clock input of a tree node: A of a buffer, CLK of a clock gate; "" for anything else.
proc clock_trim_input {inst} {
  if {[eco_is_buffer $inst]} {
    return [$inst findITerm A]
  }
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc clock_trim_arrivals {sinks} {
  sta::find_timing
  set arrivals {}
  dict for {name pin} $sinks {
    set arrival [clock_sink_arrival $pin slow]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

# A clock delay cell ahead of `input` (a database input pin on a clock net), the first of the
# ladder that brings the earliest of the sinks `names` to `low` or later without the latest passing
# `high`, nor the delay added to the latest (from `last`) passing `room` less `margin`. Returns the
# cell's master and the sinks' new earliest and latest arrival at ss, or "" with the pin back on
# its net.
proc clock_trim_delay {input names sinks high low last room margin} {
  set block [ord::get_db_block]
  set net [$input getNet]
  lassign [$input getAvgXY] found x y
  set ::clock_trim_count [eco_next_index clock_trim_delay_]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_trim_cells 0]] \
    clock_trim_delay_$::clock_trim_count]
  set output [odb::dbNet_create $block clock_trim_net_$::clock_trim_count]
  $output setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $input connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set picked ""
  foreach master $::clock_trim_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    sta::find_timing
    set times [lmap sink $names {clock_sink_arrival [dict get $sinks $sink] slow}]
    set new_first [tcl::mathfunc::min {*}$times]
    set new_last [tcl::mathfunc::max {*}$times]
    if {$new_last > $high || $new_last - $last + $margin > $room} {
      break
    }
    set picked [list $master $new_first $new_last]
    if {$new_first >= $low} {
      break
    }
  }
  if {$picked eq ""} {
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    sta::find_timing
    return ""
  }
  $cell swapMaster [[ord::get_db] findMaster [lindex $picked 0]]
  return $picked
}

proc trim_clock_extremes {width margin} {
  set block [ord::get_db_block]
  set sinks [clock_trim_sinks]
  set arrivals [clock_trim_arrivals $sinks]
  if {[dict size $arrivals] < 1000} {
    error "clock trim: only [dict size $arrivals] sinks with a core_clk arrival"
  }
  set chains [clock_trim_chains $sinks]

  # The window of `width` ns that leaves the fewest sinks outside.
  set values [lsort -real [dict values $arrivals]]
  set count [llength $values]
  set best 0
  set low [lindex $values 0]
  set j 0
  for {set i 0} {$i < $count} {incr i} {
    while {$j < $count && [lindex $values $j] <= [lindex $values $i] + $width} {
      incr j
    }
    if {$j - $i > $best} {
      set best [expr {$j - $i}]
      set low [lindex $values $i]
    }
  }
  set high [expr {$low + $width}]
  puts [format "clock trim: %d sinks from %.3f to %.3f ns at ss (%.3f ns); window %.3f to %.3f ns leaves %d\
    outside" $count [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    $low $high [expr {$count - $best}]]

  # The sinks below each node, and the clock gates below it.
  set below {}
  set gates {}
  dict for {name chain} $chains {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set under {}
    foreach node $chain {
      dict lappend below $node $name
      foreach gate $under {
        dict set gates $node $gate 1
      }
      if {[string match *dlclkp* [[[$block findInst $node] getMaster] getName]]} {
        lappend under $node
      }
    }
  }

  set done {}
  set touched {}
  set moved 0
  set delayed 0
  set moved_sinks 0
  set delayed_sinks 0
  set left 0
  # The sinks outside the window, the furthest from it first.
  set outside {}
  dict for {name arrival} $arrivals {
    if {$arrival < $low} {
      lappend outside [list $name [expr {$low - $arrival}]]
    } elseif {$arrival > $high} {
      lappend outside [list $name [expr {$arrival - $high}]]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $outside] {
    set name [lindex $entry 0]
    set arrival [dict get $arrivals $name]
    set late [expr {$arrival > $high}]
    set chain [dict get $chains $name]
    # A sink that an earlier move or delay covered is not taken again.
    set covered 0
    foreach node $chain {
      if {[dict exists $done $node]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set chosen ""
    set reason "no plain buffer above it"
    for {set k 0} {$k < [llength $chain] - 1} {incr k} {
      set node_name [lindex $chain $k]
      # Above a node that a sink left alone, the subtree is no longer what was timed.
      if {[dict exists $touched $node_name]} {
        set reason "a sink below $node_name was moved or delayed alone"
        break
      }
      set node [$block findInst $node_name]
      set parent [$block findInst [lindex $chain [expr {$k + 1}]]]
      set node_input [clock_trim_input $node]
      if {$node_input eq "" || ![eco_is_buffer $parent]} {
        break
      }
      set names [dict get $below $node_name]
      set times [lmap sink $names {dict get $arrivals $sink}]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      if {$late} {
        if {$first <= $high} {
          set reason [format "the subtree of %s reaches %.3f ns, inside the window" $node_name $first]
          break
        }
        # The net the node moves to has a plain buffer for its driver: a clock gate that drove the
        # moved subtrees in place of its buffer was 0.5 ns slower than estimated. A parent left
        # without loads is taken out after the trim (remove_unloaded_clock_buffers).
        set grand_driver [eco_net_driver [[$parent findITerm A] getNet]]
        if {$grand_driver eq "" || ![eco_is_buffer [$grand_driver getInst]]} {
          set reason "$node_name: the net one level higher has no plain buffer for its driver"
          continue
        }
        set gain [expr {[clock_sink_arrival [eco_sta_pin $node_input] slow]
          - [clock_sink_arrival [eco_sta_pin [$parent findITerm A]] slow]}]
        if {$first - $gain < $low || $last - $gain > $high} {
          set reason [format "%s one level higher would span %.3f to %.3f ns" $node_name \
            [expr {$first - $gain}] [expr {$last - $gain}]]
          continue
        }
        set room 1e30
        foreach sink $names {
          set room [expr {min($room, [clock_trim_capture_room [[sta::sta_to_db_pin [dict get $sinks $sink]] getInst]])}]
        }
        # The clock gates below the node (the node itself too) lose the gain on their enables.
        set node_gates [expr {[dict exists $gates $node_name] ? [dict keys [dict get $gates $node_name]] : {}}]
        if {[string match *dlclkp* [[$node getMaster] getName]]} {
          lappend node_gates $node_name
        }
        foreach gate $node_gates {
          set slack [get_property [get_pins "$gate/GATE"] slack_max]
          if {$slack ne ""} {
            set room [expr {min($room, $slack)}]
          }
        }
        if {$room < $gain + $margin} {
          set reason [format "%s: gain %.3f ns, setup room %.3f ns" $node_name $gain $room]
          continue
        }
        set chosen [list $node $parent $gain $room [llength $names] $first $last]
      } else {
        if {$last >= $low} {
          set reason [format "the subtree of %s reaches %.3f ns, inside the window" $node_name $last]
          break
        }
        set room 1e30
        foreach sink $names {
          set room [expr {min($room, [clock_trim_launch_room [[sta::sta_to_db_pin [dict get $sinks $sink]] getInst]])}]
        }
        set chosen [list $node $parent 0 $room [llength $names] $first $last]
      }
    }
    if {$chosen eq ""} {
      # The sink alone: a late one behind a clock tap, an early one behind a delay cell at its pin,
      # under the same tests.
      set pin [dict get $sinks $name]
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set leaf [$block findInst [lindex $chain 0]]
      foreach node $chain {
        dict set touched $node 1
      }
      if {$late} {
        # A late sink gets a clock tap (flow/eco_late_ports.tcl) from one, else two, levels above its
        # own net, the first that brings it inside the window. Moved onto the higher net itself, an
        # SRAM's clock pin saw 415 ps of slew at tt and 17,422 against 4,220 of antenna ratio on met3,
        # and registers hung on a clkbuf_4 of the tree 218 ps (runs, record 25).
        set room [clock_trim_capture_room $inst]
        set tried {}
        set kept 0
        foreach levels {1 2} {
          set tap_info [eco_clock_tap $iterm $levels]
          if {$tap_info eq ""} {
            break
          }
          set new_arrival [clock_sink_arrival $pin slow]
          set gain [expr {$arrival - $new_arrival}]
          if {$new_arrival >= $low && $new_arrival <= $high && $room >= $gain + $margin} {
            incr moved_sinks
            puts [format "clock trim: %s at %.3f ns tapped from %s, %d levels up: %.3f ns, gain about %.3f ns, setup\
              room %.3f ns (%s)" $name $arrival [[lindex $tap_info 3] getName] $levels $new_arrival $gain $room $reason]
            set kept 1
            break
          }
          eco_clock_tap_undo $iterm $tap_info
          lappend tried [format "%d levels up %.3f ns" $levels $new_arrival]
        }
        if {$kept} {
          continue
        }
        set reason [format "%s; taps: %s, setup room %.3f ns" $reason [join $tried ", "] $room]
      } else {
        set room [clock_trim_launch_room $inst]
        set picked [clock_trim_delay $iterm [list $name] $sinks $high $low $arrival $room $margin]
        if {$picked ne ""} {
          incr delayed_sinks
          lassign $picked master new_first new_last
          puts [format "clock trim: %s at %.3f ns delayed alone by %s: %.3f ns, launch room %.3f ns (%s)" \
            $name $arrival $master $new_first $room $reason]
          continue
        }
        set reason [format "%s; alone: no delay cell fits (launch room %.3f ns)" $reason $room]
      }
      incr left
      puts [format "clock trim: %s at %.3f ns left: %s" $name $arrival $reason]
      continue
    }
    lassign $chosen node parent gain room size first last
    set input [clock_trim_input $node]
    set parent_net [$input getNet]
    if {$late} {
      set grand_net [[$parent findITerm A] getNet]
      set diodes [eco_move_clock_input $input $grand_net]
      dict set done [$node getName] 1
      incr moved
      puts [format "clock trim: subtree of %s (%d sinks, %.3f to %.3f ns) moved from %s to %s with %d diodes:\
        gain about %.3f ns at ss, setup room %.3f ns" [$node getName] $size $first $last [$parent_net getName] \
        [$grand_net getName] $diodes $gain $room]
      continue
    }
    set names [dict get $below [$node getName]]
    set picked [clock_trim_delay $input $names $sinks $high $low $last $room $margin]
    if {$picked eq ""} {
      incr left
      puts [format "clock trim: subtree of %s (%d sinks, %.3f to %.3f ns) left: no delay cell fits (launch room\
        %.3f ns)" [$node getName] $size $first $last $room]
      continue
    }
    incr delayed
    lassign $picked master new_first new_last
    dict set done [$node getName] 1
    puts [format "clock trim: subtree of %s (%d sinks, %.3f to %.3f ns) delayed by %s: %.3f to %.3f ns,\
      launch room %.3f ns" [$node getName] $size $first $last $master $new_first $new_last $room]
  }
  sta::find_timing
  puts "clock trim: $moved subtrees moved a level higher and $delayed delayed; $moved_sinks sinks moved and\
    $delayed_sinks delayed alone; $left sinks left outside"
}

# A clock buffer whose loads all moved a level higher drives nothing: the detailed router stops on
# its output pin, which no guide visits (DRT-0222). remove_unloaded_clock_buffers takes out each
# plain buffer on a clock net whose output has no load but antenna diodes, with those diodes and its
# output net, and returns the instances removed.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  foreach inst [$block getInsts] {
    if {![eco_is_buffer $inst]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [llength [eco_net_loads $net]] > 0} {
      continue
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend diodes [$iterm getInst]
      }
    }
    puts "clock trim: [$inst getName] drives no load now; removed with [llength $diodes] diodes and net [$net getName]"
    foreach cell [concat [list $inst] $diodes] {
      lappend removed $cell
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
  }
  return $removed
}
