name,figure,value
eq_lane,bench_latency_cycles,10
eq_lane,bench_latency_spread_cycles,0
eq_lane,bench_multipliers,2
eq_lane,bench_refresh_cycles,18570
eq_lane,cell_area_um2,3178.89
eq_lane,core_area_um2,13031
eq_lane,die_area_um2,13531.6
eq_lane,excepted_endpoints,0
eq_lane,exceptions,1
eq_lane,hold_slack_ns,0.001186
eq_lane,period_ns,1
eq_lane,power_mw,43.3353
eq_lane,setup_slack_ns,0.011443
eq_lane,synth_cells,19216
eq_lane,timed_endpoints,12788
eq_lane,wire_length_um,177800
