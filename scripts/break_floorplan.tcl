read_db $::env(PNR_CHECK_ODB)

# One north pin moved to the east edge, where the block has no pins.
set die [[ord::get_db_block] getDieArea]
set x [expr {[$die xMax] / 1000.0 - 1.0}]
set y [expr {([$die yMin] + [$die yMax]) / 2000.0}]
place_pin -pin_name arrival_valid -layer met3 -location [list $x $y] -pin_size {2.0 0.3}

write_db $::env(PNR_BROKEN_ODB)
