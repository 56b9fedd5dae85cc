# ECO EDITS FOR LATE PORT REGISTERS, A SLEW MISS AND SETUP MISSES
# Edits that an ECO round's eco_round_edits can make on the extracted wires of a routed
# database, before any new net is estimated (flow/eco_repair.tcl). Each prints what it changed and
# what it left, with the figures it judged by.

source flow/eco_port_clock.tcl
source flow/port_registers_scan.tcl

# The register clock pins (clock gates aside), by full name.
proc eco_clock_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return $sinks
}

proc eco_is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]
}

# The driving output and the loads (diodes aside) of a database net.
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The first free number after `prefix` among the instance names, so that a later round's new
# cells and nets do not take the names of an earlier round's.
proc eco_next_index {prefix} {
  set next 1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\[0-9\]+)\$" [$inst getName] -> id]} {
      set next [expr {max($next, $id + 1)}]
    }
  }
  return $next
}

# A clock input (`input`, a database pin) moves to `net`, with the antenna diodes within 10 um of it
# on its old net, which guarded its gate there. Returns how many diodes moved with it.
proc eco_move_clock_input {input net} {
  set old [$input getNet]
  lassign [$input getAvgXY] found x y
  set diodes {}
  foreach iterm [$old getITerms] {
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found dx dy
      if {abs($dx - $x) + abs($dy - $y) <= 10000} {
        lappend diodes $iterm
      }
    }
  }
  foreach iterm [concat [list $input] $diodes] {
    $iterm disconnect
    $iterm connect $net
  }
  return [llength $diodes]
}

# The least setup slack over the data, scan, enable and reset inputs of a register.
proc eco_register_setup_room {inst} {
  set room 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK GATE}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $room} {
      set room $slack
    }
  }
  return $room
}

# SETUP MISSES ON HOLD DELAY CELLS
# An endpoint that misses setup at the slow corner, whose data pin a delay cell of the hold repair
# drives, gets the first faster cell of the ladder below with which setup is met by `setup_margin`
# and hold by `hold_margin` at every corner; if none does, the cell stays. The swap keeps the cell's
# nets, whose extracted parasitics the timing then still uses.
proc relieve_delay_cells_on_setup_misses {hold_margin setup_margin} {
  set ladder {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__buf_1}
  sta::find_timing
  # The path ends are read before any swap, which leaves them stale.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 200 \
      -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  puts "delay cells: [expr {[llength $ends] / 2}] endpoints miss setup at ss"
  foreach {name before} $ends {
    set end [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $end] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    set index [lsearch -exact $ladder $ref]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      puts [format "delay cells: %s %.3f ns left: driven by %s, no delay cell of the ladder" $name $before $ref]
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set chosen ""
    foreach master [lrange $ladder [expr {$index + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      sta::find_timing
      set setup [get_property [lindex [find_timing_paths -to $end -path_delay max -corner slow] 0] slack]
      set hold 1e30
      foreach corner {slow typical fast} {
        set hold [expr {min($hold, [get_property [lindex [find_timing_paths -to $end -path_delay min -corner $corner] 0] slack])}]
      }
      puts [format "delay cells: %s with %s: setup %.3f ns at ss, hold %.3f ns at worst" $name $master $setup $hold]
      if {$setup >= $setup_margin && $hold >= $hold_margin} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      $inst swapMaster [[ord::get_db] findMaster $ref]
      puts "delay cells: $name left with [$inst getName] ($ref): no cell of the ladder meets both margins"
    } else {
      puts "delay cells: $name: [$inst getName] $ref -> $chosen"
    }
  }
  sta::find_timing
}

# SLEW MISSES ON LONG SIGNAL NETS
# Each input pin over its slew limit at the slow corner on the extracted wires, on a signal net,
# gets a buffer (`buffer_cell`) beside the net's driver, which then drives that pin and every other
# load more than `distance` um from the driver; the near loads stay on the driver.
proc buffer_far_loads_over_slew {buffer_cell distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set dbu [$block getDbUnitsPerMicron]
  sta::find_timing
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
      error "slew buffers: cannot read the line '$line' of the slew report"
    }
    lappend pins $pin $slew
  }
  puts "slew buffers: [expr {[llength $pins] / 2}] pins over their slew limit"
  set index [expr {[eco_next_index eco_slew_buffer_] - 1}]
  foreach {name slew} $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts "slew buffers: $name ($slew ns) left: a clock net"
      continue
    }
    set driver [eco_net_driver $net]
    if {$driver eq ""} {
      puts "slew buffers: $name ($slew ns) left: its net has no driving cell"
      continue
    }
    lassign [$driver getAvgXY] found x y
    set far {}
    foreach load [eco_net_loads $net] {
      lassign [$load getAvgXY] found lx ly
      if {$load eq $iterm || abs($lx - $x) + abs($ly - $y) > $distance * $dbu} {
        lappend far $load
      }
    }
    incr index
    set buffer [odb::dbInst_create $block $master eco_slew_buffer_$index]
    set output [odb::dbNet_create $block eco_slew_net_$index]
    foreach load $far {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "slew buffers: %s at %s ns: %s beside %s/%s now drives %d of the net's loads" $name $slew \
      $buffer_cell [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $far]]
  }
  sta::find_timing
}

# The register clock sinks, the port registers among them (in function mode) and the clock
# arrivals at the sinks with their means, by corner (port_clock_arrivals).
proc eco_port_arrivals {} {
  set sinks [eco_clock_sinks]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set ports [port_register_clock_pins_all $sinks]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  list $sinks $ports [port_clock_arrivals $sinks]
}

# CLOCK TAPS
# A register whose clock moves alone gets a clock buffer of its own beside its clock pin, driven
# from the clock net `levels` tree levels above its own net: hung on the higher net itself, its
# pin saw that net's slew (u_eligibility.s2_aux[8] on a split net of the tree, 252 ps at tt against
# sign-off's 150 ps; runs, record 25). eco_clock_tap returns what eco_clock_tap_undo needs, or ""
# where a driver on the way up is no plain buffer.
proc eco_clock_tap {iterm levels} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [eco_net_driver $net]
    if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set ::eco_clock_tap_count [eco_next_index eco_clock_tap_]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] \
    eco_clock_tap_$::eco_clock_tap_count]
  set output [odb::dbNet_create $block eco_clock_tap_net_$::eco_clock_tap_count]
  $output setSigType CLOCK
  set old [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $output
  $iterm connect $output
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  sta::find_timing
  return [list $tap $output $old $net]
}

proc eco_clock_tap_undo {iterm tap_info} {
  lassign $tap_info tap output old
  $iterm disconnect
  $iterm connect $old
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $output
  sta::find_timing
}

# LATE PORT REGISTERS
# Sign-off holds each port register within 0.5 ns of the mean clock arrival at the registers. The
# register subtree of the final revision's tree (below clkbuf_regs_0_core_clk) reaches its 1,205
# sinks 0.45 to 0.86 ns after the mean at ss (its root comes through a 780 um detour of the tree's
# delay buffer and back), so its port registers are the late ones (runs, record 25). Delay cells
# cannot mend a late register; here each port register later than `limit` ns at some corner gets
# its clock one tree level higher:
#  - its leaf driver, when that and its parent are plain buffers and every sink of the leaf is a
#    register with at least the gain (the parent's delay at ss) plus `margin` of setup slack on its
#    inputs, moves to the parent's input net, with the antenna diodes beside its input;
#  - otherwise the register alone gets a clock tap (eco_clock_tap) from one, else two, levels above
#    its leaf, the first that brings it within `limit` at every corner, under the same setup test
#    with its own gain;
#  - otherwise it stays, and is listed.
# Moving a clock pin earlier takes its gain from setup into the registers it reaches and gives it
# to setup from them; hold from them loses it, and the round's hold repair then mends that.
proc advance_late_port_registers {limit margin} {
  set block [ord::get_db_block]
  lassign [eco_port_arrivals] sinks ports arrivals
  set means [dict get $arrivals mean]
  set late {}
  dict for {name flag} $ports {
    set offsets {}
    foreach corner {slow typical fast} {
      if {![dict exists $arrivals $corner $name]} {
        error "late ports: no core_clk arrival at port register $name at $corner"
      }
      dict set offsets $corner [expr {[dict get $arrivals $corner $name] - [dict get $means $corner]}]
    }
    lassign [port_clock_extremes $offsets] low high
    if {$high > $limit} {
      set iterm [sta::sta_to_db_pin [dict get $sinks $name]]
      set leaf [eco_net_driver [$iterm getNet]]
      if {$leaf eq ""} {
        error "late ports: the clock net of $name has no driving cell"
      }
      dict lappend late [[$leaf getInst] getName] [list $name $offsets]
    }
  }
  puts [format "late ports: %d port registers, mean arrival %.3f ns at ss; %d later than %.2f ns at some\
    corner, on %d leaf drivers" [dict size $ports] [dict get $means slow] \
    [llength [concat {*}[dict values $late]]] $limit [dict size $late]]

  dict for {leaf_name registers} $late {
    set leaf [$block findInst $leaf_name]
    set leaf_input [$leaf findITerm A]
    set moved 0
    if {[eco_is_buffer $leaf] && $leaf_input ne "NULL"} {
      set parent_net [$leaf_input getNet]
      set parent_output [eco_net_driver $parent_net]
      set parent [expr {$parent_output eq "" ? "" : [$parent_output getInst]}]
      if {$parent ne "" && [eco_is_buffer $parent]} {
        set grand_net [[$parent findITerm A] getNet]
        set gain [expr {[clock_sink_arrival [eco_sta_pin $leaf_input] slow]
          - [clock_sink_arrival [eco_sta_pin [$parent findITerm A]] slow]}]
        set room 1e30
        set all_registers 1
        foreach load [eco_net_loads [[$leaf findITerm X] getNet]] {
          set inst [$load getInst]
          if {![dict exists $sinks "[$inst getName]/[[$load getMTerm] getName]"]
              && ![dict exists $sinks [get_full_name [eco_sta_pin $load]]]} {
            set all_registers 0
            break
          }
          set room [expr {min($room, [eco_register_setup_room $inst])}]
        }
        if {$all_registers && $room >= $gain + $margin} {
          set diodes [eco_move_clock_input $leaf_input $grand_net]
          puts [format "late ports: leaf %s (%d late port registers, latest %+.3f ns at ss) moved from %s to\
            %s with %d diodes: gain about %.3f ns at ss, setup room of its sinks %.3f ns" $leaf_name \
            [llength $registers] [tcl::mathfunc::max {*}[lmap r $registers {dict get [lindex $r 1] slow}]] \
            [$parent_net getName] [$grand_net getName] $diodes $gain $room]
          set moved 1
        } else {
          puts [format "late ports: leaf %s kept on its net: gain %.3f ns, setup room %s, sinks all registers %d" \
            $leaf_name $gain [format %.3f $room] $all_registers]
        }
      }
    }
    if {$moved} {
      continue
    }
    foreach register $registers {
      lassign $register name offsets
      set iterm [sta::sta_to_db_pin [dict get $sinks $name]]
      if {$leaf_input eq "NULL" || ![eco_is_buffer $leaf]} {
        puts "late ports: $name left: its leaf driver $leaf_name is no plain buffer"
        continue
      }
      set room [eco_register_setup_room [$iterm getInst]]
      set tried {}
      set kept 0
      foreach levels {1 2} {
        set tap_info [eco_clock_tap $iterm $levels]
        if {$tap_info eq ""} {
          break
        }
        set new_offsets [port_clock_offsets [dict get $sinks $name] $means]
        lassign [port_clock_extremes $new_offsets] low high
        set gain [expr {[dict get $offsets slow] - [dict get $new_offsets slow]}]
        lappend tried [format "%d levels up %+.3f ns" $levels [dict get $new_offsets slow]]
        if {$high <= $limit && $low >= -$limit && $room >= $gain + $margin} {
          puts [format "late ports: %s (%+.3f ns at ss) tapped from %s, %d levels above its leaf net:\
            %+.3f/%+.3f/%+.3f ns at ss/tt/ff, gain about %.3f ns, setup room %.3f ns" $name [dict get $offsets slow] \
            [[lindex $tap_info 3] getName] $levels [dict get $new_offsets slow] [dict get $new_offsets typical] \
            [dict get $new_offsets fast] $gain $room]
          set kept 1
          break
        }
        eco_clock_tap_undo $iterm $tap_info
      }
      if {!$kept} {
        puts [format "late ports: %s (%+.3f ns at ss) left: setup room %.3f ns; taps tried: %s" $name \
          [dict get $offsets slow] $room [join $tried ", "]]
      }
    }
  }
  sta::find_timing
}

# LATE LAUNCHES OF SETUP MISSES
# An endpoint that misses setup at the slow corner, launched by a register whose clock comes late,
# gets its launch earlier: the launching register's leaf driver moves to its parent's input net,
# under the tests of advance_late_port_registers (plain buffers; every sink a register with the
# gain plus `margin` of setup slack on its inputs), and only where no port register on the leaf
# would then come more than `port_limit` ns before the mean at ss; otherwise the register alone gets
# a clock tap (eco_clock_tap). The sinks of a leaf moved for one miss are not moved again for the
# next.
proc advance_setup_miss_launches {margin port_limit} {
  set block [ord::get_db_block]
  lassign [eco_port_arrivals] sinks ports arrivals
  set mean [dict get $arrivals mean slow]
  # The path ends are read before any move, which leaves them stale.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 200 \
      -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  puts "launches: [expr {[llength $ends] / 3}] endpoints miss setup at ss"
  set moved {}
  foreach {start_name end_name slack} $ends {
    set start [get_pins $start_name]
    set name "$start_name to $end_name"
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    if {[llength $clock_pin] != 1 || ![dict exists $sinks [get_full_name $clock_pin]]} {
      puts [format "launches: %s (%.3f ns) left: not launched by a register" $name $slack]
      continue
    }
    set leaf_output [eco_net_driver [[sta::sta_to_db_pin $clock_pin] getNet]]
    set leaf [$leaf_output getInst]
    if {[dict exists $moved [$leaf getName]]} {
      puts [format "launches: %s (%.3f ns): its leaf %s was moved already" $name $slack [$leaf getName]]
      continue
    }
    set leaf_input [$leaf findITerm A]
    if {![eco_is_buffer $leaf] || $leaf_input eq "NULL"} {
      puts [format "launches: %s (%.3f ns) left: its leaf driver %s is no plain buffer" $name $slack [$leaf getName]]
      continue
    }
    set parent_net [$leaf_input getNet]
    set parent_output [eco_net_driver $parent_net]
    if {$parent_output eq "" || ![eco_is_buffer [$parent_output getInst]]} {
      puts [format "launches: %s (%.3f ns) left: the parent of its leaf %s is no plain buffer" $name $slack [$leaf getName]]
      continue
    }
    set parent [$parent_output getInst]
    set grand_net [[$parent findITerm A] getNet]
    set gain [expr {[clock_sink_arrival [eco_sta_pin $leaf_input] slow]
      - [clock_sink_arrival [eco_sta_pin [$parent findITerm A]] slow]}]
    set room 1e30
    set earliest 1e30
    set all_registers 1
    foreach load [eco_net_loads [$leaf_output getNet]] {
      set pin [eco_sta_pin $load]
      set pin_name [get_full_name $pin]
      if {![dict exists $sinks $pin_name]} {
        set all_registers 0
        break
      }
      set room [expr {min($room, [eco_register_setup_room [$load getInst]])}]
      if {[dict exists $ports $pin_name]} {
        set earliest [expr {min($earliest, [dict get $arrivals slow $pin_name] - $mean)}]
      }
    }
    if {!$all_registers || $room < $gain + $margin || $earliest - $gain < -$port_limit} {
      # The launching register alone then gets a clock tap from one, else two, levels above its
      # leaf net, the first whose gain mends the miss by 0.05 ns, under the same tests.
      set iterm [sta::sta_to_db_pin $clock_pin]
      set pin_name [get_full_name $clock_pin]
      set before [clock_sink_arrival $clock_pin slow]
      set own_room [eco_register_setup_room [$iterm getInst]]
      set own_offset [expr {[dict exists $ports $pin_name] ? [dict get $arrivals slow $pin_name] - $mean : 1e30}]
      set tried {}
      set kept 0
      foreach levels {1 2} {
        set tap_info [eco_clock_tap $iterm $levels]
        if {$tap_info eq ""} {
          break
        }
        set own_gain [expr {$before - [clock_sink_arrival $clock_pin slow]}]
        lappend tried [format "%d levels up: gain %.3f ns" $levels $own_gain]
        if {$own_gain >= 0.05 - $slack && $own_room >= $own_gain + $margin && $own_offset - $own_gain >= -$port_limit} {
          puts [format "launches: %s (%.3f ns): leaf %s kept (gain %.3f ns, setup room %.3f ns); the register tapped\
            from %s, %d levels above its leaf net: gain about %.3f ns, setup room %.3f ns" $name $slack [$leaf getName] \
            $gain $room [[lindex $tap_info 3] getName] $levels $own_gain $own_room]
          set kept 1
          break
        }
        eco_clock_tap_undo $iterm $tap_info
      }
      if {!$kept} {
        puts [format "launches: %s (%.3f ns) left: leaf %s, gain %.3f ns, setup room %.3f ns, earliest port register\
          %s, sinks all registers %d; the register alone: setup room %.3f ns, taps tried: %s" $name $slack \
          [$leaf getName] $gain $room [expr {$earliest > 1e29 ? "none" : [format %+.3f $earliest]}] $all_registers \
          $own_room [join $tried ", "]]
      }
      continue
    }
    set diodes [eco_move_clock_input $leaf_input $grand_net]
    dict set moved [$leaf getName] 1
    puts [format "launches: %s (%.3f ns): leaf %s moved from %s to %s with %d diodes: gain about %.3f ns at ss,\
      setup room of its sinks %.3f ns" $name $slack [$leaf getName] [$parent_net getName] [$grand_net getName] \
      $diodes $gain $room]
  }
  sta::find_timing
}

# SETUP MISSES ON WEAK DRIVERS
# The cells of the worst path to each endpoint that misses setup at ss, slowest stage first, each
# get the next drive strength of their own function where that gains the endpoint at least 5 ps
# and leaves the worst setup slack and the worst hold slack at every corner no lower than before (or
# than `hold_margin` for hold). Registers, delay cells and clock cells keep their size. An endpoint
# is left once it keeps `setup_margin`; at most `max_swaps` cells change in all. The swap keeps the
# cell's nets, whose extracted parasitics the timing then still uses; the round legalizes the
# resized cells and routes their nets again. (repair_timing -setup is left out of the final
# revision's late rounds: it stopped with signal 11 in every move, flow/eco_setup_moves.tcl.)
proc eco_next_drive {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master_name -> function size]
      || [regexp {^sky130_fd_sc_hd__(clk|dly|dfx|dfr|dfs|dfb|sdf|edf|sedf|dl|conb|diode|tap|fill|decap)} $master_name]} {
    return ""
  }
  set next ""
  set next_size 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${function}_(\[0-9\]+)\$" [$master getName] -> other] && $other > $size && $other < $next_size} {
        set next [$master getName]
        set next_size $other
      }
    }
  }
  return $next
}

proc eco_worst_slacks {} {
  set worst [list max [get_property [lindex [find_timing_paths -path_delay max -corner slow] 0] slack]]
  foreach corner {slow typical fast} {
    lappend worst $corner [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
  }
  return $worst
}

proc eco_endpoint_setup {end} {
  get_property [lindex [find_timing_paths -to $end -path_delay max -corner slow] 0] slack
}

proc upsize_on_setup_misses {setup_margin hold_margin max_swaps} {
  sta::find_timing
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 200 \
      -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  puts "upsizing: [llength $ends] endpoints miss setup at ss"
  set swaps 0
  foreach name $ends {
    set end [get_pins $name]
    set slack [eco_endpoint_setup $end]
    if {$slack >= $setup_margin} {
      puts [format "upsizing: %s now %.3f ns" $name $slack]
      continue
    }
    # The stages of its worst path, each as the cell delay into a driver pin.
    set stages {}
    set path_end [lindex [find_timing_paths -to $end -path_delay max -corner slow] 0]
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        lappend stages [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $pin]]]
      }
      set previous $arrival
    }
    set start $slack
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      if {$slack >= $setup_margin || $swaps >= $max_swaps} {
        break
      }
      lassign $stage delay cell_name
      set inst [[ord::get_db_block] findInst $cell_name]
      if {$inst eq "NULL"} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [eco_next_drive $old]
      if {$new eq ""} {
        continue
      }
      set before [eco_worst_slacks]
      $inst swapMaster [[ord::get_db] findMaster $new]
      sta::find_timing
      set after [eco_worst_slacks]
      set gained [eco_endpoint_setup $end]
      set keep [expr {$gained >= $slack + 0.005
        && [dict get $after max] >= min([dict get $before max], $gained) - 0.001}]
      foreach corner {slow typical fast} {
        if {[dict get $after $corner] < min([dict get $before $corner], $hold_margin)} {
          set keep 0
        }
      }
      if {$keep} {
        incr swaps
        puts [format "upsizing: %s %s -> %s (stage %.3f ns): %s %.3f -> %.3f ns" $cell_name $old $new $delay $name $slack $gained]
        set slack $gained
      } else {
        $inst swapMaster [[ord::get_db] findMaster $old]
        sta::find_timing
      }
    }
    puts [format "upsizing: %s from %.3f to %.3f ns" $name $start $slack]
  }
  puts "upsizing: $swaps cells resized"
  sta::find_timing
}
