name,figure,value
are_lane,bench_amax_latency_cycles,14
are_lane,bench_cycles,12222
are_lane,bench_elements_per_kcycle,32000
are_lane,cell_area_um2,3016.59
are_lane,core_area_um2,9302.62
are_lane,die_area_um2,9445.74
are_lane,excepted_endpoints,0
are_lane,exceptions,1
are_lane,hold_slack_ns,0.014979
are_lane,period_ns,1.176
are_lane,power_mw,61.7231
are_lane,setup_slack_ns,0.183311
are_lane,synth_cells,22622
are_lane,timed_endpoints,17769
are_lane,wire_length_um,125869
are_top,bench_amax_latency_cycles,14
are_top,bench_cycles,12222
are_top,bench_elements_per_kcycle,32000
are_top,cell_area_um2,7882.95
are_top,core_area_um2,102946
are_top,die_area_um2,104447
are_top,excepted_endpoints,1338
are_top,exceptions,7
are_top,hold_slack_ns,0.004103
are_top,max_delays_ns,11.176
are_top,period_ns,1.176
are_top,power_mw,296.921
are_top,setup_slack_ns,0.032296
are_top,synth_cells,45524
are_top,timed_endpoints,64202
are_top,wire_length_um,529324
