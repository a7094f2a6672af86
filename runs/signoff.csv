name,figure,value
zsd_lane,bench_daq_words_per_cycle,0.9945
zsd_lane,bench_lane_samples_per_cycle,2
zsd_lane,bench_link_words_per_cycle,1
zsd_lane,bench_mbist_cycles,5795
zsd_lane,cell_area_um2,386703
zsd_lane,core_area_um2,1.08799e+06
zsd_lane,die_area_um2,1.10584e+06
zsd_lane,excepted_endpoints,24
zsd_lane,exceptions,6
zsd_lane,hold_slack_ns,0.063047
zsd_lane,max_delays_ns,7.518
zsd_lane,period_ns,7.518
zsd_lane,power_mw,15.1859
zsd_lane,setup_slack_ns,0.098463
zsd_lane,synth_cells,21061
zsd_lane,timed_endpoints,23759
zsd_lane,wire_length_um,1.76669e+06
