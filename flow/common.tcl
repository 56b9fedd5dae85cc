set_thread_count $::env(PNR_THREADS)

# LIBRARIES
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach liberty [lsort [glob $::env(PNR_MACRO_DIR)/*.lib]] {
  read_liberty $liberty
}
