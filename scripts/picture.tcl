read_db $::env(PNR_CHECK_ODB)

# LAYOUT
gui::set_display_controls "Nets/*" visible false
save_image -width 2400 $::env(PNR_PICTURE)

# ROUTING CONGESTION
# The heat map reads the database's global routes.
if {[info exists ::env(PNR_CONGESTION_PICTURE)]} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 2400 $::env(PNR_CONGESTION_PICTURE)
}
