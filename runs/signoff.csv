name,figure,value
eq_estimator,bench_latency_cycles,10
eq_estimator,bench_latency_spread_cycles,0
eq_estimator,bench_multipliers,2
eq_estimator,bench_refresh_cycles,18570
eq_estimator,cell_area_um2,6640.04
eq_estimator,core_area_um2,27202.8
eq_estimator,die_area_um2,27948.8
eq_estimator,excepted_endpoints,0
eq_estimator,exceptions,1
eq_estimator,hold_slack_ns,-0.007483
eq_estimator,period_ns,1
eq_estimator,power_mw,45.3645
eq_estimator,setup_slack_ns,0.001808
eq_estimator,synth_cells,34956
eq_estimator,timed_endpoints,38741
eq_estimator,wire_length_um,379242
eq_lane,bench_latency_cycles,10
eq_lane,bench_latency_spread_cycles,0
eq_lane,bench_multipliers,2
eq_lane,bench_refresh_cycles,18570
eq_lane,cell_area_um2,3467.23
eq_lane,core_area_um2,13385.6
eq_lane,die_area_um2,13893.7
eq_lane,excepted_endpoints,0
eq_lane,exceptions,1
eq_lane,hold_slack_ns,0.009793
eq_lane,period_ns,1
eq_lane,power_mw,43.8588
eq_lane,setup_slack_ns,0.003015
eq_lane,synth_cells,19304
eq_lane,timed_endpoints,15451
eq_lane,wire_length_um,187888
eq_top,bench_latency_cycles,10
eq_top,bench_latency_spread_cycles,0
eq_top,bench_multipliers,2
eq_top,bench_refresh_cycles,18570
eq_top,cell_area_um2,1275.04
eq_top,core_area_um2,139360
eq_top,die_area_um2,142927
eq_top,die_aspect,2.40443
eq_top,excepted_endpoints,4633
eq_top,exceptions,10
eq_top,hold_slack_ns,0.010654
eq_top,max_delays_ns,1
eq_top,period_ns,1
eq_top,power_mw,225.421
eq_top,refresh_work,37140
eq_top,setup_slack_ns,0.006957
eq_top,synth_cells,3755
eq_top,timed_endpoints,11249
eq_top,wire_length_um,153343
