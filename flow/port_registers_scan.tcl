# PORT REGISTERS, SCAN PORTS INCLUDED
# Sign-off holds every register on a port path of core_clk within 0.5 ns of the mean clock arrival,
# and its port paths include the scan ports of chains 0 to 6, which carry core_clk budgets in
# function mode (constraints/shaper_func.sdc): their first and last registers count. The list of
# flow/port_registers.tcl, which the fifth ECO round's port clock edits used, leaves the scan ports
# out and takes, for each output, only the launching register of its worst path: 1,083 registers on
# the final revision's seventh-round database where sign-off counted 1,126, its worst register
# (u_eligibility.table_contract0[6], the first of scan chain 4) among those left out (runs,
# record 25). That file stays as it was, since the fifth round's databases rest on it.
#
# port_register_clock_pins_all returns the clock pins (by full name, as keys of a dict) of the
# registers among `sinks` (a dict whose keys are clock pin names) in the timing fan-out of the
# buffer-manager, uplink and core_clk scan inputs or in the fan-in of those outputs; with the
# final revision's seventh-round database and sign-off's parasitics it gave the same 1,126 registers
# and the same worst offset (0.824 ns at ss) as sign-off. The caller sets the mode's case analysis.
proc port_register_clock_pins_all {sinks} {
  set inputs [get_ports -filter "direction == input" {arrival_* free_* release_* depart_*
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set outputs [get_ports -filter "direction == output" {arrival_* free_* release_* depart_*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  if {[llength $inputs] != 41 || [llength $outputs] != 44} {
    error "port registers: [llength $inputs] inputs and [llength $outputs] outputs found, not 41 and 44"
  }
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    foreach clock [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[dict exists $sinks [get_full_name $clock]]} {
        dict set port_registers [get_full_name $clock] 1
      }
    }
  }
  return $port_registers
}
