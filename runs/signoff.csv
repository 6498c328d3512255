name,figure,value
lane,bench_idle_end_ns,35819
lane,bench_idle_start_ns,403
lane,bench_lane_bits_per_cycle,1
lane,bench_load_end_ns,62341
lane,bench_load_start_ns,29016
lane,cell_area_um2,357112
lane,core_area_um2,840289
lane,die_area_um2,840289
lane,excepted_endpoints,4
lane,exceptions,5
lane,hold_slack_ns,0.091154
lane,multicycles,3
lane,period_ns,8.138
lane,power_mw,24.3921
lane,setup_slack_ns,1.3141
lane,synth_cells,19263
lane,timed_endpoints,18768
lane,wire_length_um,778691
