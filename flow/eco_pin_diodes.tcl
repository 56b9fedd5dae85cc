# DIODES AT THE PINS OVER THE ANTENNA RULE
# repair_antennas stopped with signal 11 (in RepairAntennas::setDiodeLoc, reading a cell's bounding
# box) on the base's fifth ECO round and in the second round of the first diode stage, so those nets
# kept their antenna violations (runs, records 21 and 22). diodes_at_antenna_pins reads instead the
# report of check_antennas on the routed database (the pins it marks VIOLATED) and puts
# sky130_fd_sc_hd__diode_2 cells on each such pin's net at the pin: one for a standard cell's
# input, two for an SRAM's (whose antenna gate area is the 0.06 um2 of the run-time LEF copy, and
# for which one diode a pin was not enough in the flow's trials on other blocks). The diodes are
# legalized with every other placed cell locked. A diode that lands more than `cell_distance` um
# from a standard cell's pin is taken out again, since far from the pin it would lengthen the net it
# protects. An SRAM's side pins lie in the gaps between neighbouring SRAMs, which a hard blockage
# keeps free of cells (flow/floorplan.tcl), so their diodes land at the gap's mouth, on the net's
# way from the channel to the pin: on the base's fifth round 172 and 192 um from the pin for 100 um
# gaps. Those are kept up to `macro_distance` um; the diodes of contract 1's clk1 landed 425 um
# away and are taken out.
# The round then takes the wires off each net whose pins changed, so that the router routes the
# net again with its diodes.

# The cell of a name from a report, which prints escaped brackets as the database keeps them.
proc antenna_report_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

# The pins that a check_antennas report marks VIOLATED, as a list of {cell pin} pairs.
proc antenna_report_pins {report} {
  if {![file exists $report]} {
    error "pin diodes: no antenna report $report"
  }
  set file [open $report]
  set pin ""
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
    } elseif {[string match {*(VIOLATED)*} $line]} {
      if {$pin eq ""} {
        error "pin diodes: a violation before any pin in $report"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  close $file
  set pairs {}
  foreach pin $pins {
    set cut [string last / $pin]
    lappend pairs [list [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end]]
  }
  return $pairs
}

# Makes `copies` diodes on the net of iterm, left PLACED at the pin for legalize_pin_diodes, which
# keeps them within max_distance um of it. They are named pin_diode_N after the highest such number
# in the database.
proc new_pin_diodes {iterm copies max_distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if {$master eq "NULL"} {
    error "pin diodes: no sky130_fd_sc_hd__diode_2"
  }
  if {![info exists ::pin_diode_id]} {
    set ::pin_diode_id 0
    foreach inst [$block getInsts] {
      if {[regexp {^pin_diode_([0-9]+)$} [$inst getName] -> n]} {
        set ::pin_diode_id [expr {max($::pin_diode_id, $n)}]
      }
    }
  }
  set inst [$iterm getInst]
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin diodes: $pin has no net"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    incr ::pin_diode_id
    set diode [odb::dbInst_create $block $master pin_diode_$::pin_diode_id]
    [$diode findITerm DIODE] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend ::pin_diode_pending [list $diode $pin $x $y $max_distance]
  }
}

# Legalizes the cells made since the last call (the diodes of new_pin_diodes, and any cell named
# in `others`) with every other placed cell locked, and takes out each diode that landed further
# from its pin than its limit; returns the number of diodes kept.
proc legalize_pin_diodes {{others {}}} {
  set block [ord::get_db_block]
  set new {}
  foreach entry $::pin_diode_pending {
    dict set new [[lindex $entry 0] getName] 1
  }
  foreach inst $others {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set kept 0
  foreach entry $::pin_diode_pending {
    lassign $entry diode pin x y max_distance
    lassign [$diode getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $max_distance} {
      puts [format "pin diodes: %s at %s legalized %.1f um away, taken out" [$diode getName] $pin $distance]
      odb::dbInst_destroy $diode
    } else {
      puts [format "pin diodes: %s at %s, %.1f um away" [$diode getName] $pin $distance]
      incr kept
    }
  }
  set made [llength $::pin_diode_pending]
  set ::pin_diode_pending {}
  puts "pin diodes: $kept of $made diodes kept"
  return $kept
}
set ::pin_diode_pending {}

# The master of the cell that drives a net, or "" for a net without a driving cell.
proc net_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getMaster]
    }
  }
  return ""
}

# The pins of a check_antennas report that it marks VIOLATED, as database pins.
proc antenna_report_iterms {report} {
  set block [ord::get_db_block]
  set iterms {}
  foreach pair [antenna_report_pins $report] {
    lassign $pair cell pin
    set inst [antenna_report_inst $block $cell]
    if {$inst eq "NULL"} {
      error "pin diodes: no cell $cell in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "pin diodes: no pin $pin on $cell"
    }
    lappend iterms $iterm
  }
  return $iterms
}

# Puts in and legalizes the diodes at every pin of the report; returns the number kept.
proc diodes_at_antenna_pins {report cell_distance macro_distance} {
  set iterms [antenna_report_iterms $report]
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      new_pin_diodes $iterm 2 $macro_distance
    } else {
      new_pin_diodes $iterm 1 $cell_distance
    }
  }
  set kept [legalize_pin_diodes]
  puts "pin diodes: $kept diodes kept on [llength $iterms] pins over the antenna rule"
  return $kept
}
