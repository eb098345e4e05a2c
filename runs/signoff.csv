name,figure,value
igr_lane,bench_codeword_cycles,136
igr_lane,bench_fec_latency_cycles,176
igr_lane,cell_area_um2,13616.5
igr_lane,core_area_um2,25204.7
igr_lane,die_area_um2,25895.2
igr_lane,excepted_endpoints,8
igr_lane,exceptions,5
igr_lane,hold_slack_ns,0.007873
igr_lane,period_ns,0.6896
igr_lane,power_mw,78.8844
igr_lane,setup_slack_ns,0.005122
igr_lane,synth_cells,75332
igr_lane,timed_endpoints,65920
igr_lane,wire_length_um,524924
igr_top,bench_codeword_cycles,136
igr_top,bench_fec_latency_cycles,176
igr_top,cell_area_um2,7610.42
igr_top,core_area_um2,184263
igr_top,die_area_um2,186332
igr_top,excepted_endpoints,393
igr_top,exceptions,17
igr_top,hold_slack_ns,0.001411
igr_top,max_delays_ns,0.6896
igr_top,period_ns,0.6896
igr_top,power_mw,412.638
igr_top,setup_slack_ns,0.009774
igr_top,synth_cells,39432
igr_top,timed_endpoints,45741
igr_top,wire_length_um,682651
