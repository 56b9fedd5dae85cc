read_db $::env(PNR_DIR)/9_droute.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_thread_count $::env(PNR_ROUTE_THREADS)

set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Only new and resized cells move: every other cell is locked around the legalization, and the
# wires of each net whose pins changed are taken out and routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      lappend key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

set before [net_pins]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 2000
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# ANTENNAS
# Detailed routing changes the wires that global routing's antenna repair was judged on, so
# the rule is checked again on the routed wires, and diodes are routed in a second pass.
if {[repair_antennas -ratio_margin 10]} {
  detailed_route -output_drc $reports/eco_antenna_drc.rpt -verbose 1
}
check_antennas
global_connect
write_db $::env(PNR_DIR)/9_eco.odb

# TIMING AFTER THE ECO
set_case_analysis 0 [get_ports {scan_en scan_mode}]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/eco_paths.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
