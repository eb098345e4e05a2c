# Top fill and final database

source flow/igr_top/setup.tcl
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

# Measure insertion and skew at the flops without the derates, the lanes' own flops included
set lanes [instances_of igr_lane]
unset_timing_derate
set figures [list lane_pins_ss_ps [format {[%s]} [join [lmap lane $lanes { format %.1f [pin_arrival $lane/clk_core] }] ", "]]]
lassign [block_register_spread clk_core $lanes [block_clock_figures build/igr_lane/final.json]] \
  slow_early slow_late fast_early fast_late
lappend figures ss_clk_core_ps [spread_figure $slow_early $slow_late] ff_clk_core_ps [spread_figure $fast_early $fast_late]
lassign [register_spread clk_host] slow_early slow_late fast_early fast_late
lappend figures ss_clk_host_ps [spread_figure $slow_early $slow_late] ff_clk_host_ps [spread_figure $fast_early $fast_late]
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_stage final [concat $figures [list router_markers [count_markers $build/route.drc.rpt] unrouted_nets [count_unrouted]]]
save_stage final
