# Lane clock tree

source flow/igr_lane/setup.tcl
open_stage place $sdc_func
set_dont_use $dont_use_cells
run_hook clock

# Estimate clock wires on M5, where the tree's trunk runs
set_wire_rc -clock -layer M5

# Build one tree from the north-centre pin, its skew bounded for the partition's 60 ps
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -max_skew 0.030
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Repair setup and hold with the tree in place
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose

# Report the tree and timing at the slow corner
estimate_parasitics -placement
report_clock_skew > $build/clock.skew.txt
report_clock_latency > $build/clock.latency.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/clock.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/clock.hold.txt
report_stage clock
save_stage clock
