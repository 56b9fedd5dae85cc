read_db $::env(PNR_CHECK_ODB)

# The display controls act only inside the GUI, which runs the views below without a window.
proc save_views {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 2400 $::env(PNR_PICTURE)

  if {[info exists ::env(PNR_CONGESTION_PICTURE)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 2400 $::env(PNR_CONGESTION_PICTURE)
  }
}

# ROUTING CONGESTION
# The heat map needs the router's own grid, so global routing runs again here with the stage's
# layers and adjustments.
if {[info exists ::env(PNR_CONGESTION_PICTURE)]} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.25
  set_global_routing_layer_adjustment met2 0.25
  set_global_routing_layer_adjustment met3 0.0
  set_global_routing_layer_adjustment met4 0.05
  global_route -allow_congestion
}

gui::show save_views false
