set_thread_count $::env(PNR_THREADS)

# LIBRARIES
# The slow corner sets setup and the repairs, the fast one hold. The SRAMs have a typical view only,
# which both corners read.
define_corners slow fast
set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $cell_libraries/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libraries/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach liberty [lsort [glob $::env(PNR_MACRO_DIR)/*.lib]] {
  read_liberty -corner slow $liberty
  read_liberty -corner fast $liberty
}
