# PORT REGISTERS
# The clock pins (by full name, as keys of a dict) of the registers that capture from a
# buffer-manager or uplink input, or launch to such an output, among the clock sinks given (a dict
# whose keys are clock pin names). Sign-off holds the clock arrival at each of them within 0.5 ns of
# the mean arrival at the registers, at every corner; the project's clock check
# (scripts/clock_skew.tcl) and the port clock edits of an ECO round (flow/eco_port_clock.tcl)
# find them here.
proc port_register_clock_pins {sinks} {
  set port_registers {}
  set inputs [get_ports {arrival_* free_* release_* depart_ready}]
  set outputs [get_ports {arrival_ready free_valid free_handle* release_ready depart_valid depart_data*}]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    foreach clock [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[dict exists $sinks [get_full_name $clock]]} {
        dict set port_registers [get_full_name $clock] 1
      }
    }
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {[dict exists $sinks [get_full_name $pin]]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
  return $port_registers
}
