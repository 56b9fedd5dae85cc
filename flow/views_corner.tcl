# ONE CORNER
# The session loads the libraries of its own corner only. With all three loaded, write_timing_model gives every
# corner's view the slow corner's clock-to-output, and the fast view then hides hold at the top. The flow's library
# setup is read with its other corners skipped, so the views take the same files as the layout.
set view_corner $::env(PNR_VIEWS_CORNER)

proc define_corners {args} {
  sta::define_corners $::view_corner
}

proc read_liberty {args} {
  if {[lindex $args 0] eq "-corner"} {
    if {[lindex $args 1] ne $::view_corner} {
      return
    }
    set args [lrange $args 2 end]
  }
  sta::read_liberty {*}$args
}

read_db $::env(PNR_VIEWS_ODB)
source flow/common.tcl

# PARASITICS AND CONSTRAINTS
read_spef $::env(PNR_VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PNR_VIEWS_SDC)
set_propagated_clock [all_clocks]

# MODEL
set liberty $::env(PNR_VIEWS_LIBERTY)
write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name shaper $liberty

# SUPPLY PINS
# write_timing_model writes the supply ports as plain inputs. They are rewritten as pg_pin groups with a voltage map,
# as in the kit's own Liberty, so that the top does not take them for signal inputs.
set file [open $liberty]
set text [read $file]
close $file

if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "$liberty has no nominal voltage"
}
set voltage_map ""
foreach term [[ord::get_db_block] getBTerms] {
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  if {$type eq "POWER"} {
    append voltage_map "  voltage_map(\"$name\", $voltage);\n"
    set pg_type primary_power
  } else {
    append voltage_map "  voltage_map(\"$name\", 0.0);\n"
    set pg_type primary_ground
  }
  set group "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
  if {![regsub [format {pin\("%s"\) \{[^\}]*\}} $name] $text $group text]} {
    error "$liberty has no pin $name"
  }
}
regsub {nom_voltage[^\n]*\n} $text "&$voltage_map" text

set file [open $liberty w]
puts -nonewline $file $text
close $file
