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
