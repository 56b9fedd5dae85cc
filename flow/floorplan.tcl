read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(PNR_MACRO_DIR)/*.lef]] {
  read_lef $lef
}
source flow/common.tcl
read_verilog $::env(PNR_NETLIST)
link_design shaper

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM macro under $name"
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# SRAMs whose top edge lies 0.8 um above a multiple of 6.9 um (the global-route tile) routed,
# while 2.5 and 3.6 um overflowed. Returns the lowest such top edge at or above y.
proc sram_top {y} {
  expr {ceil(($y - 0.8) / 6.9 - 1e-6) * 6.9 + 0.8}
}

# MACRO SIZES
set north_w [microns [[[find_macro u_contract0] getMaster] getWidth]]
set north_h [microns [[[find_macro u_contract0] getMaster] getHeight]]
set state_w [microns [[[find_macro u_state_a] getMaster] getWidth]]
set state_h [microns [[[find_macro u_state_a] getMaster] getHeight]]
set queue_w [microns [[[find_macro u_queue] getMaster] getWidth]]
set link_w [microns [[[find_macro u_link_lo] getMaster] getWidth]]
set link_h [microns [[[find_macro u_link_lo] getMaster] getHeight]]

# MARGINS
set west_end 200.0           ;# register port, crossing, counters, reset and scan entry
set east_end 360.0           ;# ingress and egress FIFOs, free-list manager
set macro_gap 60.0           ;# between neighbouring SRAMs in a row and between the stations
set channel $::env(PNR_CHANNEL) ;# least height of the logic channel between the rows
set port1_strip 24.0         ;# least height of the rows under a dual-port macro's port-1 edge
set edge_margin 5.0          ;# least die margin beyond the flush macros, for the tie-off routes
set side_margin 10.0         ;# die margin on the west and east edges
set halo_x 5.52
set halo_y 5.44

# OUTLINE
set site [[[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1] getSite]
set site_w [microns [$site getWidth]]
set row_h [microns [$site getHeight]]

# Rows start on the row grid, so a flush macro edge lies less than one row inside the core edge.
set link_y [expr {[sram_top [expr {$edge_margin + $link_h}]] - $link_h}]
set core_x0 [snap $side_margin $site_w]
set core_y0 [expr {floor($link_y / $row_h) * $row_h}]
set state_y [expr {[sram_top [expr {$core_y0 + $port1_strip + $state_h}]] - $state_h}]
set south_top [expr {max($state_y + $state_h, $link_y + $link_h)}]
set north_y [expr {[sram_top [expr {$south_top + $channel + $north_h}]] - $north_h}]
set core_y1 [expr {$core_y0 + ceil(($north_y + $north_h - $core_y0) / $row_h) * $row_h}]

set sched_x [snap [expr {$core_x0 + $west_end}] $site_w]
set column_pitch [snap [expr {max($north_w, $state_w) + $macro_gap}] $site_w]
set queue_station_x [expr {$sched_x + 3 * $column_pitch}]
set queue_station_w [snap [expr {max($queue_w, 2 * $link_w + $macro_gap)}] $site_w]
set east_x [expr {$queue_station_x + $queue_station_w}]
# The east end grows where the channel's height would take the outline under 3.5:1.
set min_aspect 3.5
set core_x1 [snap [expr {$east_x + $east_end}] $site_w]
set least_length [expr {$min_aspect * ($core_y1 - $core_y0)}]
if {$core_x1 - $core_x0 < $least_length + 0.5 * $site_w} {
  set core_x1 [expr {$core_x0 + (floor($least_length / $site_w) + 2) * $site_w}]
}

set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]

# MACRO PLACEMENT
# Port 0 (bottom edge in R0) faces the channel: the north row stays R0, the south row is mirrored.
set link_gap [snap [expr {($queue_station_w - 2 * $link_w)}] $site_w]
set placements [list \
  u_contract0 $sched_x                                          $north_y R0 \
  u_contract1 [expr {$sched_x + $column_pitch}]                 $north_y R0 \
  u_contract2 [expr {$sched_x + 2 * $column_pitch}]             $north_y R0 \
  u_state_a   $sched_x                                          $state_y MX \
  u_state_b   [expr {$sched_x + $column_pitch}]                 $state_y MX \
  u_wheel     [expr {$sched_x + 2 * $column_pitch}]             $state_y MX \
  u_queue     [snap [expr {$queue_station_x + ($queue_station_w - $queue_w) / 2}] $site_w] $north_y R0 \
  u_link_lo   $queue_station_x                                  $link_y MX \
  u_link_hi   [expr {$queue_station_x + $link_w + $link_gap}]   $link_y MX]
foreach {name x y orient} $placements {
  set inst [find_macro $name]
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x 0.005] * $dbu)}] [expr {round([snap $y 0.005] * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  set box [$inst getBBox]
  puts [format "%-12s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# PLACEMENT BLOCKAGES
# Rows under a hard blockage are cut as well, so that no tap is placed there.
proc cut_rows_under {region} {
  set block [ord::get_db_block]
  lassign [lmap value $region {expr {round($value * [$block getDbUnitsPerMicron])}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set pieces [list [$box xMin] [expr {($x0 - [$box xMin]) / $site_w}] \
      [expr {[$box xMin] + (($x1 - [$box xMin] + $site_w - 1) / $site_w) * $site_w}] \
      [expr {([$box xMax] - $x1) / $site_w}]]
    foreach {x sites} $pieces suffix {_w _e} {
      if {$sites > 0} {
        odb::dbRow_create $block [$row getName]$suffix $site $x [$box yMin] [$row getOrient] \
          HORIZONTAL $sites $site_w
      }
    }
    odb::dbRow_destroy $row
  }
}

# Gaps between neighbouring SRAMs of one row carry both neighbours' side pins (addr0, csb0,
# web0 and clk0 on the east macro, addr1 and csb1 on the west one) on met3. Logic placed in
# such a dead-end gap is far from the channel and adds its own nets at the same mouth.
set narrow_gap 100.0
set macros [lmap {name x y orient} $placements {find_macro $name}]
foreach west $macros {
  foreach east $macros {
    set w [$west getBBox]
    set e [$east getBBox]
    set gap [microns [expr {[$e xMin] - [$w xMax]}]]
    set overlap [expr {min([$w yMax], [$e yMax]) - max([$w yMin], [$e yMin])}]
    if {$gap > 0 && $gap < $narrow_gap && $overlap > 0} {
      set region [list [microns [$w xMax]] [microns [expr {min([$w yMin], [$e yMin])}]] \
        [microns [$e xMin]] [microns [expr {max([$w yMax], [$e yMax])}]]]
      create_blockage -region $region
      cut_rows_under $region
      puts "Hard blockage $region between [$west getName] and [$east getName]"
    }
  }
}

# TAPS
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

# Spreads the pins evenly along one edge between two coordinates, on the layer's own tracks.
proc place_edge_pins {names edge from to} {
  set layer [expr {$edge in {north south} ? "met2" : "met3"}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set pitch [microns [$tech_layer getPitch]]
  set offset [expr {$pitch / 2}]
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / max(1, [llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      north { set location [list $track [expr {[microns [$die yMax]] - 1.0}]]; set size [list $width 2.0] }
      south { set location [list $track [expr {[microns [$die yMin]] + 1.0}]]; set size [list $width 2.0] }
      west  { set location [list [expr {[microns [$die xMin]] + 1.0}] $track]; set size [list 2.0 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set pin_margin 10.0
place_edge_pins [concat [port_names {arrival_*}] [port_names {free_*}] [port_names {release_*}]] \
  north [expr {$east_x + $pin_margin}] [expr {$core_x1 - $pin_margin}]
place_edge_pins [port_names {depart_*}] \
  south [expr {$east_x + $pin_margin}] [expr {$core_x1 - $pin_margin}]
place_edge_pins [port_names {reg_*}] \
  west [expr {$core_y0 + $pin_margin}] $south_top
place_edge_pins [list mgmt_rst_n mgmt_clk core_clk core_rst_n scan_mode scan_en] \
  west $south_top $north_y
place_edge_pins [concat [port_names {scan_in*}] [port_names {scan_out*}]] \
  west $north_y [expr {$core_y1 - $pin_margin}]

write_db $::env(PNR_DIR)/2_floorplan.odb
