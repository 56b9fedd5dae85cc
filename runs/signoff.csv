name,figure,value
shaper,bench_arrivals_per_us,15
shaper,bench_cycles,51358
shaper,bench_departures_per_us,15
shaper,bench_parked_burst_worst_delay_slots,509
shaper,cell_area_um2,401078
shaper,core_area_um2,4.94612e+06
shaper,die_area_um2,5.03842e+06
shaper,excepted_endpoints,2956
shaper,exceptions,16
shaper,hold_slack_ns,0.053527
shaper,max_delays_ns,53.333
shaper,period_ns,13.333
shaper,power_mw,78.9007
shaper,setup_slack_ns,0.107949
shaper,synth_cells,28650
shaper,timed_endpoints,30919
shaper,wire_length_um,2.40246e+06
shaper_final,bench_arrivals_per_us,15
shaper_final,bench_catch_up_steady_reanchors,7
shaper_final,bench_catch_up_worst_hold_slots,13
shaper_final,bench_cycles,57898
shaper_final,bench_departures_per_us,15
shaper_final,bench_parked_burst_worst_delay_slots,509
shaper_final,cell_area_um2,420636
shaper_final,core_area_um2,4.94612e+06
shaper_final,die_area_um2,5.03842e+06
shaper_final,excepted_endpoints,3532
shaper_final,exceptions,16
shaper_final,hold_slack_ns,0.050408
shaper_final,max_delays_ns,53.333
shaper_final,period_ns,13.333
shaper_final,power_mw,79.4355
shaper_final,setup_slack_ns,0.015802
shaper_final,synth_cells,30373
shaper_final,timed_endpoints,32950
shaper_final,wire_length_um,2.66888e+06
