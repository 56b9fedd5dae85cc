read_db $::env(PNR_CHECK_ODB)
source flow/common.tcl
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ACTIVATION SPLICE
# The activation's test at the next slot drives the stage-3 flag and the splice of the same cycle.
# The worst path through the driver of that flag's input is reported against the E path's share.
set flag [get_cells {u_eligibility.s3_fast*}]
if {[llength $flag] != 1} {
  error "expected one stage-3 activation flag, found [llength $flag]"
}
set input_net [get_nets -of_objects [get_pins -of_objects $flag -filter "lib_pin_name == D"]]
set driver [get_pins -of_objects $input_net -filter "direction == output"]
if {[llength $driver] != 1} {
  error "expected one driver of the activation flag's input"
}
report_checks -path_delay max -through $driver -digits 3
set path [lindex [find_timing_paths -path_delay max -through $driver] 0]
if {$path == ""} {
  error "no timed path through [get_full_name $driver]"
}
set slack [get_property $path slack]
puts [format "activation splice: slack %.3f ns, %.0f%% of the period" $slack \
  [expr {100.0 * (13.333 - 0.4 - $slack) / 13.333}]]
