read_db $::env(PNR_DIR)/8_groute.odb
source flow/common.tcl
set_thread_count $::env(PNR_ROUTE_THREADS)

set reports $::env(PNR_DIR)/reports
file mkdir $reports

# DETAILED ROUTE
read_guides $::env(PNR_DIR)/8_groute.guide
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route \
  -output_drc $reports/droute_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(PNR_DIR)/9_droute.odb
