name,figure,value
chip,bench_idle_end_ns,28687
chip,bench_idle_start_ns,400
chip,bench_lane_bits_per_cycle,1
chip,bench_load_end_ns,49858
chip,bench_load_start_ns,23241
chip,cell_area_um2,261695
chip,core_area_um2,4.55302e+06
chip,die_area_um2,8.17427e+06
chip,excepted_endpoints,2222
chip,exceptions,13
chip,hold_slack_ns,0.113558
chip,max_delays_ns,21.01
chip,multicycles,3
chip,period_ns,6.51
chip,power_mw,149.155
chip,setup_slack_ns,0.147665
chip,synth_cells,8433
chip,timed_endpoints,11858
chip,wire_length_um,894907
chip_idle,bench_idle_end_ns,35819
chip_idle,bench_idle_start_ns,403
chip_idle,bench_lane_bits_per_cycle,1
chip_idle,bench_load_end_ns,62341
chip_idle,bench_load_start_ns,29016
chip_idle,cell_area_um2,258773
chip_idle,core_area_um2,4.53146e+06
chip_idle,die_area_um2,8.1438e+06
chip_idle,excepted_endpoints,2222
chip_idle,exceptions,13
chip_idle,hold_slack_ns,0.113438
chip_idle,max_delays_ns,16.138
chip_idle,multicycles,3
chip_idle,period_ns,8.138
chip_idle,power_mw,119.271
chip_idle,setup_slack_ns,1.98027
chip_idle,synth_cells,8406
chip_idle,timed_endpoints,11858
chip_idle,wire_length_um,867444
chip_invert,bench_idle_end_ns,35819
chip_invert,bench_idle_start_ns,403
chip_invert,bench_lane_bits_per_cycle,1
chip_invert,bench_load_end_ns,62341
chip_invert,bench_load_start_ns,29016
chip_invert,cell_area_um2,253357
chip_invert,core_area_um2,4.64512e+06
chip_invert,die_area_um2,8.29892e+06
chip_invert,excepted_endpoints,2222
chip_invert,exceptions,13
chip_invert,hold_slack_ns,0.115861
chip_invert,max_delays_ns,16.138
chip_invert,multicycles,3
chip_invert,period_ns,8.138
chip_invert,power_mw,143.311
chip_invert,setup_slack_ns,1.39883
chip_invert,synth_cells,8406
chip_invert,timed_endpoints,11858
chip_invert,wire_length_um,906253
lane,bench_idle_end_ns,28687
lane,bench_idle_start_ns,400
lane,bench_lane_bits_per_cycle,1
lane,bench_load_end_ns,49858
lane,bench_load_start_ns,23241
lane,cell_area_um2,348329
lane,core_area_um2,806769
lane,die_area_um2,806769
lane,excepted_endpoints,5324
lane,exceptions,7
lane,hold_slack_ns,0.130968
lane,max_delays_ns,4.1
lane,multicycles,3
lane,period_ns,6.51
lane,power_mw,22.1136
lane,setup_slack_ns,0.346299
lane,synth_cells,16776
lane,timed_endpoints,18909
lane,wire_length_um,786880
lane_idle,bench_idle_end_ns,35819
lane_idle,bench_idle_start_ns,403
lane_idle,bench_lane_bits_per_cycle,1
lane_idle,bench_load_end_ns,62341
lane_idle,bench_load_start_ns,29016
lane_idle,cell_area_um2,343662
lane_idle,core_area_um2,798409
lane_idle,die_area_um2,798409
lane_idle,excepted_endpoints,5324
lane_idle,exceptions,7
lane_idle,hold_slack_ns,0.130186
lane_idle,max_delays_ns,4.1
lane_idle,multicycles,3
lane_idle,period_ns,8.138
lane_idle,power_mw,17.6998
lane_idle,setup_slack_ns,0.543741
lane_idle,synth_cells,16305
lane_idle,timed_endpoints,18900
lane_idle,wire_length_um,777510
lane_invert,bench_idle_end_ns,35819
lane_invert,bench_idle_start_ns,403
lane_invert,bench_lane_bits_per_cycle,1
lane_invert,bench_load_end_ns,62341
lane_invert,bench_load_start_ns,29016
lane_invert,cell_area_um2,360322
lane_invert,core_area_um2,840289
lane_invert,die_area_um2,840289
lane_invert,excepted_endpoints,4
lane_invert,exceptions,5
lane_invert,hold_slack_ns,0.136429
lane_invert,multicycles,3
lane_invert,period_ns,8.138
lane_invert,power_mw,23.7502
lane_invert,setup_slack_ns,1.1994
lane_invert,synth_cells,19297
lane_invert,timed_endpoints,18779
lane_invert,wire_length_um,787998
