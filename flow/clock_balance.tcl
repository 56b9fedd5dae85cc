# The tree builder left the core_clk sinks spread over about 1.3 ns at the slow corner, against the
# 0.7 ns allowed. Each leaf net whose sinks arrive early gets buffers between its driver and its
# sinks, enough to bring its earliest sink within the window below the latest one, without moving
# its latest sink past it.
proc clock_sink_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ core_clk \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}
}

proc balance_clock_leaves {window step} {
  set block [ord::get_db_block]
  report_worst_slack -max -digits 3
  set leaves {}
  set latest 0.0
  foreach pin [get_pins -quiet {*/CLK u_*.u_macro/clk0 u_*.u_macro/clk1}] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *dlclkp* $master]} {
      continue
    }
    set arrival [clock_sink_arrival $pin slow]
    if {$arrival eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves $net $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set target [expr {$latest - $window}]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set inserted 0
  set nets 0
  dict for {net arrivals} $leaves {
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    set count [expr {min(round(($target - $early) / $step), int(floor(($latest - $late) / $step)))}]
    if {$count < 1} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    foreach iterm $loads {
      $iterm disconnect
    }
    set source $net
    for {set index 0} {$index < $count} {incr index} {
      set id [incr ::clock_balance_buffers]
      set buffer [odb::dbInst_create $block $master clock_balance_$id]
      set output [odb::dbNet_create $block clock_balance_net_$id]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $output
    }
    foreach iterm $loads {
      $iterm connect $source
    }
    incr inserted $count
    incr nets
  }
  puts [format "clock balance: latest sink %.3f ns, %d buffers on %d leaf nets" $latest $inserted $nets]
  return $inserted
}
