# PORT REGISTER CLOCK DELAYS
# Sign-off holds the clock arrival at each port register within 0.5 ns of the mean arrival at the
# registers, at every corner (the specification's limit for a block with macros). The clock stage of
# the third ECO round moved and copied leaf drivers and the later rounds' hold repairs added cells,
# and no stage balanced the port registers after them: the base's fourth round had 39 of 1,126 port
# registers up to 0.529 ns early at ss, and the final revision's 64 up to 0.845 ns (runs, record
# 21). delay_early_port_registers gives each port register that the clock reaches more than
# `limit` ns before the mean, at some corner, a clock delay cell ahead of its clock pin, at that
# pin: the first cell of the list below that brings it within `limit` at every corner without
# passing the mean by more than `limit`, or else the slowest that does not pass it. A register that
# the clock reaches late is reported, not changed. The round's repair then times the new nets on
# placement estimates and repairs hold and setup round them, and its route stage routes them.
source flow/port_registers.tcl

set port_clock_cells {
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

# The rising clock arrival at each clock sink (registers other than clock gates), and their mean,
# by corner (clock_sink_arrival, flow/clock_balance.tcl), after the timing is brought up to date.
proc port_clock_arrivals {sinks} {
  sta::find_timing
  set arrivals {}
  foreach corner {slow typical fast} {
    set sum 0.0
    set count 0
    dict for {name pin} $sinks {
      set arrival [clock_sink_arrival $pin $corner]
      if {$arrival ne ""} {
        dict set arrivals $corner $name $arrival
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      error "port clock: no clock arrival at $corner"
    }
    dict set arrivals mean $corner [expr {$sum / $count}]
  }
  return $arrivals
}

# The offsets of one clock pin from the mean, by corner.
proc port_clock_offsets {pin means} {
  sta::find_timing
  set offsets {}
  foreach corner {slow typical fast} {
    set arrival [clock_sink_arrival $pin $corner]
    if {$arrival eq ""} {
      error "port clock: no clock arrival at [get_full_name $pin] at $corner"
    }
    dict set offsets $corner [expr {$arrival - [dict get $means $corner]}]
  }
  return $offsets
}

proc port_clock_extremes {offsets} {
  set values [dict values $offsets]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc delay_early_port_registers {limit} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  # The port registers as the project's clock check finds them, in function mode.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set ports [port_register_clock_pins $sinks]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  if {[dict size $ports] < 50} {
    error "port clock: only [dict size $ports] port registers found"
  }
  set arrivals [port_clock_arrivals $sinks]
  set means [dict get $arrivals mean]
  set early {}
  set late 0
  dict for {name flag} $ports {
    set offsets {}
    foreach corner {slow typical fast} {
      if {![dict exists $arrivals $corner $name]} {
        error "port clock: no core_clk arrival at port register $name at $corner"
      }
      dict set offsets $corner [expr {[dict get $arrivals $corner $name] - [dict get $means $corner]}]
    }
    lassign [port_clock_extremes $offsets] low high
    if {$low < -$limit} {
      dict set early $name $offsets
    } elseif {$high > $limit} {
      incr late
    }
  }
  puts [format "port clock: %d port registers, mean arrival %.3f ns at ss, %.3f at tt, %.3f at ff;\
    %d more than %.2f ns early at some corner, %d late" [dict size $ports] [dict get $means slow] \
    [dict get $means typical] [dict get $means fast] [dict size $early] $limit $late]

  set index 0
  dict for {name offsets} $early {
    set pin [dict get $sinks $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set db_net [$iterm getNet]
    incr index
    set cells $::port_clock_cells
    set db_inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] port_clock_delay_$index]
    set output [odb::dbNet_create $block port_clock_net_$index]
    $output setSigType CLOCK
    $iterm disconnect
    [$db_inst findITerm A] connect $db_net
    [$db_inst findITerm X] connect $output
    $iterm connect $output
    $db_inst setLocation $x $y
    $db_inst setPlacementStatus PLACED
    set chosen ""
    foreach cell $cells {
      if {$cell ne [lindex $cells 0]} {
        $db_inst swapMaster [[ord::get_db] findMaster $cell]
      }
      set new_offsets [port_clock_offsets $pin $means]
      lassign [port_clock_extremes $new_offsets] low high
      if {$high > $limit} {
        break
      }
      set chosen $cell
      set chosen_offsets $new_offsets
      if {$low >= -$limit} {
        break
      }
    }
    if {$chosen eq ""} {
      # Even the fastest cell passes the mean by more than the limit: the register goes back to its
      # net, and the cell and its net are taken out.
      $iterm disconnect
      $iterm connect $db_net
      odb::dbInst_destroy $db_inst
      odb::dbNet_destroy $output
      puts [format "port clock: %s left as it was (%+.3f ns at ss): a delay cell would pass the mean" \
        $name [dict get $offsets slow]]
      continue
    }
    $db_inst swapMaster [[ord::get_db] findMaster $chosen]
    puts [format "port clock: %s %+.3f/%+.3f/%+.3f ns at ss/tt/ff, %s ahead of it: %+.3f/%+.3f/%+.3f" \
      $name [dict get $offsets slow] [dict get $offsets typical] [dict get $offsets fast] $chosen \
      [dict get $chosen_offsets slow] [dict get $chosen_offsets typical] [dict get $chosen_offsets fast]]
  }
}
