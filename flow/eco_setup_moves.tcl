# SETUP REPAIR OF A ROUND
# PNR_ECO_SETUP_REPAIR = 0 leaves the setup repair (repair_timing -setup) out of the round; slew,
# load and hold are repaired as before. On the final revision's fifth-round database the setup
# repair stopped with signal 11 on its first endpoint whatever its moves: in a pin swap
# (GlobalRouter::addDirtyNet from dbITerm::disconnect), with pin swaps skipped in a rebuffering
# (GlobalRouter::getPinGridPositions from Resizer::makeBufferedNetGroute), and with buffering and
# cloning skipped as well in a resize (GlobalRouter::addDirtyNet from dbInst::swapMaster); it did so
# with and without the sixth round's diodes, and repair_design's buffers in the same session went
# in (runs, record 23). The base's sixth round resized three cells in its setup repair unharmed.
if {[info exists ::env(PNR_ECO_SETUP_REPAIR)] && !$::env(PNR_ECO_SETUP_REPAIR)} {
  rename repair_timing shaper_repair_timing_with_setup
  proc repair_timing {args} {
    if {[lsearch -exact $args -setup] >= 0} {
      puts "ECO: setup repair left out of this round (PNR_ECO_SETUP_REPAIR = 0): repair_timing $args"
      return
    }
    uplevel 1 [list shaper_repair_timing_with_setup {*}$args]
  }
}
