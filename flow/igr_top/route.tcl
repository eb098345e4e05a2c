# Top routing

source flow/igr_top/setup.tcl
set ::clock_tree_built 1
open_stage clock $sdc_func $repair_corners
set_propagated_clock [all_clocks]
tool_step extraction_rules
set_dont_use [concat $dont_use_cells $repair_dont_use]
run_hook route

# Keep M5 off the register files' pin edges
guard_pin_edges fakeregfile_128x64 M5 0.2

# Route globally
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $build/route.congestion.rpt -verbose
set overflow [count_markers $build/route.congestion.rpt]

# Even out the clock taps again on global routes, which find the trunk slower than placement did
estimate_parasitics -global_routing
lassign [block_clock_figures build/igr_lane/final.json] lane_early lane_late
unset_timing_derate
set reroute {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_clock_taps [instances_of igr_lane] [expr {($lane_early + $lane_late) / 2.0}] $reroute
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt

# Repair setup and hold at both corners on global routes
estimate_parasitics -global_routing
read_sdc $sdc_func
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/route.global.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/route.global.hold.txt
puts [format "global route: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, overflow markers %d" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $overflow]

# Route in detail
detailed_route -output_drc $build/route.drc.rpt -verbose 1

# Even out the clock taps once more on extracted wires, and route the delay buffers
# The routed trunk comes out slower than both estimates, mostly toward the east lane.
set_propagated_clock [all_clocks]
unset_timing_derate
tool_step extract
global_route -start_incremental
balance_clock_taps [instances_of igr_lane] [expr {($lane_early + $lane_late) / 2.0}] {tool_step extract}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route.drc.rpt -verbose 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Repair slew, load and hold on extracted wires, then timing, and route the repairs
# Paths into the lanes meet hold by more here (lane_hold_uncertainty in setup.tcl).
set lane_clock_pins [get_pins [lmap lane [instances_of igr_lane] { string cat $lane/clk_core }]]
set_clock_uncertainty -hold $lane_hold_uncertainty $lane_clock_pins
tool_step extract
global_route -start_incremental
repair_limits
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route.drc.rpt -verbose 1
run_hook routed
global_connect
unset_clock_uncertainty -hold $lane_clock_pins

# Check the wiring and report timing on extracted wires at both corners
tool_step extract
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/route.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/route.hold.txt
report_limits $build/route.electrical.txt
set faults [run_hook wiring]
report_stage route [list overflow $overflow router_markers [count_markers $build/route.drc.rpt] \
  wiring_faults [expr {$faults eq "" ? 0 : $faults}] unrouted_nets [count_unrouted]]
save_stage route
