# Lane clock tree

source flow/igr_lane/setup.tcl
open_stage place $sdc_func $repair_corners
set_dont_use [concat $dont_use_cells $repair_dont_use]
run_hook clock

# Take the SRAMs off the clock net
set unhooked [unhook_macro_clocks]

# Estimate clock wires on M5, where the tree's trunk runs
set_wire_rc -clock -layer M5

# Build the register tree from the north-centre pin, its skew bounded below the partition's 60 ps
tool_step tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Hang the SRAMs on the register tree, each beside its nearest leaf
hang_macro_clocks $unhooked $macro_clock_buffer
detailed_placement
estimate_parasitics -placement
run_hook clock_tree

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Repair slew and load, setup, then hold at both corners, then the setup that hold buffers took
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -verbose

# Report the tree and timing at both corners
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/clock.skew.txt
report_clock_latency -digits 1 > $build/clock.latency.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/clock.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/clock.hold.txt
report_limits $build/clock.electrical.txt

# Measure insertion and skew at the flops without the derates
unset_timing_derate
lassign [register_spread clk_core] slow_early slow_late fast_early fast_late
set figures [list ss_clock_ps [spread_figure $slow_early $slow_late] ff_clock_ps [spread_figure $fast_early $fast_late]]
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_stage clock $figures
save_stage clock
