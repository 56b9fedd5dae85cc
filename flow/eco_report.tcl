# The timing report of the ECO stages: worst slack and TNS, the worst paths at each corner, and
# the pins over a slew, load or fanout limit, with the scan ports held in function mode.
proc report_timing_state {label} {
  global reports
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts "timing $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $reports/eco_${label}_paths.rpt
  foreach corner {slow typical fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 >> $reports/eco_${label}_paths.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${label}_electrical.rpt
  set file [open $reports/eco_${label}_electrical.rpt]
  puts "electrical $label: [regexp -all {\(VIOLATED\)} [read $file]] pins over a limit"
  close $file
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
