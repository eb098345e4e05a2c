name,figure,value
igr_lane,bench_codeword_cycles,136
igr_lane,bench_fec_latency_cycles,176
igr_lane,cell_area_um2,13420.9
igr_lane,core_area_um2,25204.7
igr_lane,die_area_um2,25895.2
igr_lane,excepted_endpoints,8
igr_lane,exceptions,3
igr_lane,hold_slack_ns,0.00745
igr_lane,period_ns,0.6896
igr_lane,power_mw,77.7633
igr_lane,setup_slack_ns,0.005713
igr_lane,synth_cells,74191
igr_lane,timed_endpoints,65928
igr_lane,wire_length_um,503887
igr_lane_eco,bench_codeword_cycles,136
igr_lane_eco,bench_fec_latency_cycles,176
igr_lane_eco,cell_area_um2,13426.7
igr_lane_eco,core_area_um2,25204.7
igr_lane_eco,die_area_um2,25895.2
igr_lane_eco,excepted_endpoints,8
igr_lane_eco,exceptions,3
igr_lane_eco,hold_slack_ns,0.006767
igr_lane_eco,period_ns,0.6896
igr_lane_eco,power_mw,77.7832
igr_lane_eco,setup_slack_ns,0.00243
igr_lane_eco,synth_cells,74545
igr_lane_eco,timed_endpoints,65944
igr_lane_eco,wire_length_um,505139
igr_top,bench_codeword_cycles,136
igr_top,bench_fec_latency_cycles,176
igr_top,cell_area_um2,7628.53
igr_top,core_area_um2,184263
igr_top,die_area_um2,186332
igr_top,excepted_endpoints,425
igr_top,exceptions,18
igr_top,hold_slack_ns,0.006221
igr_top,max_delays_ns,0.6896
igr_top,period_ns,0.6896
igr_top,power_mw,406.714
igr_top,setup_slack_ns,0.007594
igr_top,synth_cells,39052
igr_top,timed_endpoints,45755
igr_top,wire_length_um,687474
igr_top_eco,bench_codeword_cycles,136
igr_top_eco,bench_fec_latency_cycles,176
igr_top_eco,cell_area_um2,7628.53
igr_top_eco,core_area_um2,184263
igr_top_eco,die_area_um2,186332
igr_top_eco,excepted_endpoints,425
igr_top_eco,exceptions,18
igr_top_eco,hold_slack_ns,0.006221
igr_top_eco,max_delays_ns,0.6896
igr_top_eco,period_ns,0.6896
igr_top_eco,power_mw,406.794
igr_top_eco,setup_slack_ns,0.007594
igr_top_eco,synth_cells,39052
igr_top_eco,timed_endpoints,45755
igr_top_eco,wire_length_um,687474
