name,figure,value
zsd_lane,bench_lane_samples_per_cycle,2
zsd_lane,bench_link_words_per_cycle,0.9993
zsd_lane,cell_area_um2,396760
zsd_lane,core_area_um2,1.12348e+06
zsd_lane,die_area_um2,1.14162e+06
zsd_lane,excepted_endpoints,24
zsd_lane,exceptions,6
zsd_lane,hold_slack_ns,0.04028
zsd_lane,max_delays_ns,7.518
zsd_lane,period_ns,7.518
zsd_lane,power_mw,26.1267
zsd_lane,setup_slack_ns,0.299744
zsd_lane,synth_cells,21360
zsd_lane,timed_endpoints,24086
zsd_lane,wire_length_um,1.8378e+06
zsd_top,bench_daq_words_per_cycle,0.9945
zsd_top,bench_lane_samples_per_cycle,2
zsd_top,bench_link_words_per_cycle,1
zsd_top,bench_mbist_cycles,5796
zsd_top,cell_area_um2,370426
zsd_top,core_area_um2,6.33947e+06
zsd_top,die_area_um2,6.38962e+06
zsd_top,excepted_endpoints,150
zsd_top,exceptions,8
zsd_top,hold_slack_ns,0.109936
zsd_top,max_delays_ns,26
zsd_top,period_ns,7.518
zsd_top,power_mw,132.616
zsd_top,setup_slack_ns,0.31349
zsd_top,synth_cells,11433
zsd_top,timed_endpoints,28200
zsd_top,wire_length_um,2.80289e+06
