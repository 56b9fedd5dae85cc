# ECO ROUTE
# Routes in detail the nets that the repair round of flow/eco_repair.tcl changed, keeping the routed
# wires of every other net, then repairs antennas on the routed wires with diodes and routes their
# nets again, and reports timing on the extracted result.
set stage $::env(PNR_ECO_STAGE)
read_db $::env(PNR_DIR)/${stage}_repair.odb
source flow/common.tcl
source flow/extract.tcl
source flow/eco_report.tcl
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_thread_count $::env(PNR_ROUTE_THREADS)

set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
set parasitics $::env(PNR_DIR)/${stage}_parasitics
file mkdir $reports

read_guides $::env(PNR_DIR)/${stage}_repair.guide
set_routing_layers -signal met1-met4 -clock met3-met4

# Takes out the wires of every signal net on the named cell and returns the nets' names.
proc destroy_cell_wires {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "detailed routing stopped on a pin of $name, a cell that the database does not hold"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The router can stop on a pin of an unchanged cell for which it finds no access point among the
# routed wires (DRT-1231: on run 16 always the reset pin of u_regs.g_counter[2].value[4]). The
# wires of every net on that cell are then taken out too, so that the router computes the pin's
# access afresh, and the routing runs again, at most eight times. Any other stop ends the stage.
proc route_changed_nets {report} {
  set tries 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $tries
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin] || [incr tries] > 8} {
      error "detailed routing stopped: $message"
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    puts "ECO: no access point on $pin (try $tries); routing again without the wires of [join [destroy_cell_wires $name] {, }]"
  }
}

set tries [route_changed_nets $reports/${stage}_drc.rpt]
puts "ECO: routed after $tries stops on pin access"

# ANTENNAS
# Diodes go in beside the gates of each net over the rule on its routed wires, with every other
# cell locked so that the legalization inside the repair moves only diodes, and each net that got
# a diode is routed again. At most two rounds; the nets left over are reported and listed.
for {set round 1} {$round <= 2} {incr round} {
  set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_$round.rpt]
  puts "ECO: antenna round $round: $antenna_nets nets over the rule"
  if {$antenna_nets == 0} {
    break
  }
  set diodes_before {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set diodes_before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -iterations 1 -ratio_margin 10
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $diodes_before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] 1
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
  }
  puts "ECO: antenna round $round: diodes on [dict size $nets] nets, routing them again"
  check_placement -verbose
  set tries [route_changed_nets $reports/${stage}_antenna_drc_$round.rpt]
}
set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_final.rpt]
puts "ECO: $antenna_nets nets over the antenna rule after routing"
global_connect
write_db $::env(PNR_DIR)/${stage}.odb

# TIMING AFTER THE ECO
extract_corners $::env(PNR_DIR)/${stage}.odb $parasitics/after
report_timing_state ${stage}_after
report_clock_skew -digits 3 > $reports/${stage}_skew.rpt
