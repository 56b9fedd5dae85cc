read_db $::env(PNR_CHECK_ODB)
source flow/common.tcl
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set skew_limit 0.7
set port_limit 0.5
set failed 0

# PARASITICS
# A routed database is extracted with the kit's rules for each corner, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source flow/extract.tcl
  extract_corners $::env(PNR_CHECK_ODB) [file join [file dirname $::env(PNR_CHECK_ODB)] clock_check_parasitics]
  puts "parasitics: extracted"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# ARRIVALS
# The arrival of the rising edge at a pin, midway between its early and late paths, by corner.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
        continue
      }
      dict lappend times $corner [$path arrival]
    }
    $paths finish
  }
  set arrivals {}
  dict for {corner values} $times {
    dict set arrivals $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2e-9}]
  }
  return $arrivals
}

report_worst_slack -max -digits 3

# SINKS
# Clock gates are no sinks. The SRAM clock pins are.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *dlclkp* $master]} {
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -quiet {u_*.u_macro/clk0 u_*.u_macro/clk1}] {
  dict set sinks [get_full_name $pin] $pin
}

set arrival {}
dict for {name pin} $sinks {
  set times [rise_arrival $pin]
  if {[dict size $times] > 0} {
    dict set arrival $name $times
  }
}
set macro_count [llength [lmap name [dict keys $arrival] {if {[string match *u_macro/clk* $name]} {set name} else continue}]]
puts "core_clk sinks: [dict size $arrival] ($macro_count SRAM clock pins)"
if {$macro_count != 12 || [dict size $arrival] < 6000} {
  puts "FAIL sinks: fewer core_clk sinks than the design holds"
  set failed 1
}

# PORT REGISTERS
# The registers on a port path of core_clk, as sign-off counts them: those in the timing fan-out of
# a buffer-manager, uplink or core_clk scan input, or in the fan-in of such an output, in function
# mode (flow/port_registers_scan.tcl). The SRAMs are no port registers.
source flow/port_registers_scan.tcl
set register_sinks {}
dict for {name pin} $sinks {
  if {![string match *u_macro/clk* $name]} {
    dict set register_sinks $name $pin
  }
}
set port_registers [port_register_clock_pins_all $register_sinks]
puts "port registers: [dict size $port_registers]"
if {[dict size $port_registers] < 50} {
  puts "FAIL port_registers: too few registers found on the buffer manager and uplink ports"
  set failed 1
}

# LIMITS
foreach corner {slow typical fast} {
  set values {}
  dict for {name times} $arrival {
    if {[dict exists $times $corner]} {
      lappend values [list $name [dict get $times $corner]]
    }
  }
  if {[llength $values] == 0} {
    puts "FAIL $corner: no arrivals"
    set failed 1
    continue
  }
  set sorted [lsort -real -index 1 $values]
  lassign [lindex $sorted 0] early_name early
  lassign [lindex $sorted end] late_name late
  set skew [expr {$late - $early}]
  set status [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    set failed 1
  }
  puts [format "%s skew_%s: %.3f ns (limit %.1f), earliest %.3f at %s, latest %.3f at %s" \
    $status $corner $skew $skew_limit $early $early_name $late $late_name]

  set sum 0.0
  set count 0
  foreach value $values {
    if {![string match *u_macro/clk* [lindex $value 0]]} {
      set sum [expr {$sum + [lindex $value 1]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set worst 0.0
  set worst_name ""
  dict for {name flag} $port_registers {
    if {![dict exists $arrival $name $corner]} {
      puts "FAIL port_$corner: no arrival at $name"
      set failed 1
      continue
    }
    set offset [expr {[dict get $arrival $name $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  set status [expr {abs($worst) <= $port_limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    set failed 1
  }
  puts [format "%s port_%s: mean arrival %.3f ns, worst port register %+.3f ns at %s (limit %.1f)" \
    $status $corner $mean $worst $worst_name $port_limit]
}

if {$failed} {
  puts "clock check: FAILED"
  exit 1
}
puts "clock check: passed"
