# Lane fill and final database

source flow/igr_lane/setup.tcl
set ::clock_tree_built 1
open_stage route $sdc_func $repair_corners
set_propagated_clock [all_clocks]
run_hook final

# Fill the gaps in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Report timing on extracted wires at both corners
tool_step extraction_rules
tool_step extract
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/final.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/final.hold.txt
report_limits $build/final.electrical.txt
report_clock_latency -digits 1 > $build/final.latency.txt

# Measure insertion and skew at the flops without the derates
unset_timing_derate
lassign [register_spread clk_core] slow_early slow_late fast_early fast_late
set figures [list ss_clock_ps [spread_figure $slow_early $slow_late] ff_clock_ps [spread_figure $fast_early $fast_late]]
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_stage final [concat $figures [list router_markers [count_markers $build/route.drc.rpt] unrouted_nets [count_unrouted]]]
save_stage final
