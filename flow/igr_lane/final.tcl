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
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/final.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.electrical.txt
report_clock_latency -digits 1 > $build/final.latency.txt

# Measure insertion and skew without the derates
unset_timing_derate
set figures {}
foreach scene $repair_corners {
  lassign [clock_spread clk_core $scene] early late skew
  lappend figures [string tolower $scene]_clock_ps [format {[%.1f, %.1f, %.1f]} $early $late $skew]
}
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_stage final [concat $figures [list router_markers [count_markers $build/route.drc.rpt] unrouted_nets [count_unrouted]]]
save_stage final
