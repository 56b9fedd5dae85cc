# SRAM OUTPUT LOADS
# The SRAM views allow each read data pin 27.56 fF. Sign-off's extraction of the base's fourth ECO
# round put u_contract2's dout0[9] at 28.3 fF, where the flow's extraction of the same wires, with
# the repair's 5% margin, passed it (runs, record 21): the two extractions part by a few percent on
# such a net, which runs some 80 um to its one register. buffer_loaded_macro_outputs gives each
# SRAM read data pin whose net's capacitance, on the extracted wires at the slow corner, is over
# `fraction` of `limit` (pF; the views give every read data pin of both SRAMs the same limit) a
# buffer at the pin, which then drives every load of the net, so that the pin sees the buffer's
# input and a short wire.
# The net capacitance that report_net gives for one net (pin and wire, pF), the larger of its range.
proc net_total_capacitance {net} {
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $text -> low high]} {
    error "macro loads: no total capacitance in the report of [get_full_name $net]: $text"
  }
  expr {$high eq "" ? $low : $high}
}

proc buffer_loaded_macro_outputs {limit fraction buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffered 0
  set checked 0
  foreach pin [get_pins -quiet u_*.u_macro/dout*] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    incr checked
    set load [net_total_capacitance $net]
    if {$load <= $fraction * $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set db_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set loads {}
    foreach other [$db_net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    incr buffered
    set buffer [odb::dbInst_create $block $master macro_load_buffer_$buffered]
    set output [odb::dbNet_create $block macro_load_net_$buffered]
    foreach other $loads {
      $other disconnect
      $other connect $output
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "macro loads: %s drove %.2f fF against %.2f fF; %s at the pin now drives its %d loads" \
      [get_full_name $pin] [expr {$load * 1e3}] [expr {$limit * 1e3}] $buffer_cell [llength $loads]]
  }
  if {$checked < 400} {
    error "macro loads: only $checked SRAM read data pins found"
  }
  puts "macro loads: $buffered of $checked SRAM read data pins buffered at the pin"
  return $buffered
}
