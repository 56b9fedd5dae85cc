name,figure,value
shaper,bench_arrivals_per_us,15
shaper,bench_cycles,51358
shaper,bench_departures_per_us,15
shaper,bench_parked_burst_worst_delay_slots,509
shaper,cell_area_um2,407381
shaper,core_area_um2,4.94612e+06
shaper,die_area_um2,5.03842e+06
shaper,excepted_endpoints,3102
shaper,exceptions,16
shaper,hold_slack_ns,0.049144
shaper,max_delays_ns,53.333
shaper,period_ns,13.333
shaper,power_mw,79.3383
shaper,setup_slack_ns,0.065016
shaper,synth_cells,29816
shaper,timed_endpoints,31061
shaper,wire_length_um,2.46533e+06
shaper_final,bench_arrivals_per_us,15
shaper_final,bench_catch_up_steady_reanchors,5
shaper_final,bench_catch_up_worst_hold_slots,9
shaper_final,bench_cycles,57898
shaper_final,bench_departures_per_us,15
shaper_final,bench_parked_burst_worst_delay_slots,509
shaper_final,cell_area_um2,440215
shaper_final,core_area_um2,4.94612e+06
shaper_final,die_area_um2,5.03842e+06
shaper_final,excepted_endpoints,3530
shaper_final,exceptions,16
shaper_final,hold_slack_ns,0.052361
shaper_final,max_delays_ns,53.333
shaper_final,period_ns,13.333
shaper_final,power_mw,81.6318
shaper_final,setup_slack_ns,0.077499
shaper_final,synth_cells,33196
shaper_final,timed_endpoints,33018
shaper_final,wire_length_um,3.01286e+06
