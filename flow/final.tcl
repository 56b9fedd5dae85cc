read_db $::env(PNR_DIR)/$::env(PNR_FINAL_INPUT).odb
source flow/common.tcl

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# VIEWS
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/final.v
