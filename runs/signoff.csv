name,figure,value
shaper,bench_arrivals_per_us,15
shaper,bench_cycles,51358
shaper,bench_departures_per_us,15
shaper,cell_area_um2,491124
shaper,core_area_um2,4.94612e+06
shaper,die_area_um2,5.03842e+06
shaper,excepted_endpoints,2936
shaper,exceptions,16
shaper,hold_slack_ns,-0.07869
shaper,max_delays_ns,53.333
shaper,period_ns,13.333
shaper,power_mw,83.9864
shaper,setup_slack_ns,-0.983817
shaper,synth_cells,29702
shaper,timed_endpoints,30887
shaper,wire_length_um,2.56512e+06
