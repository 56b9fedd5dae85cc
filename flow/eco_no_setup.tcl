# SETUP REPAIR LEFT OUT
# The round's own script (PNR_ECO_ROUND_SCRIPT) with repair_timing -setup left out
# (flow/eco_setup_moves.tcl, PNR_ECO_SETUP_REPAIR = 0).
source flow/eco_setup_moves.tcl
source $::env(PNR_ECO_ROUND_SCRIPT)
