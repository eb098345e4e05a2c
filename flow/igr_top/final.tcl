# Top fill and final database

source flow/igr_top/setup.tcl
set ::clock_tree_built 1
open_stage route $sdc_func $repair_corners
set_propagated_clock [all_clocks]
run_hook final

# Trade hold margin for setup on the last near-critical paths
# Hold buffers from the earlier repairs can stay on paths whose hold margin later grew with the
# tree's balance, so a path into a lane can miss setup with tens of ps of hold to spare. Their
# regular-Vt masters are swapped for the low-Vt twins of the same footprint, which leaves the wiring
# as it is, and a swap that takes hold at FF below the floor is undone. The floor covers the lanes'
# later clock pins in sign-off's extraction and the flat reading of their input registers, with the
# routed hold margin on top (lane_hold_uncertainty in setup.tcl). The target adds to the setup
# margin the 6.6 ps by which the lane's flow views, which this stage reads, can be optimistic at its
# input registers (run r22). Paths that end at the top's own registers are taken only while they
# miss setup, down to a floor of 8 ps. The flow's extraction read hold at FF 4.0 ps better than
# sign-off there (trig_in, 11.8 against 7.8 ps, run r24), where the lanes' floor left that path
# 0.8 ps short of setup in the flow.
set closure_setup_target 12
set closure_hold_floor 25
set closure_register_floor 8
tool_step extraction_rules
tool_step extract
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set swapped 0
set kept 0
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $closure_setup_target] {
  set endpoint [get_property $path endpoint]
  set floor $closure_hold_floor
  set register [expr {![get_property [get_property $endpoint instance] is_macro]}]
  if {$register} {
    if {[get_property $path slack] >= 0} continue
    set floor $closure_register_floor
  }
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || ![string match hold* [get_full_name $cell]]} continue
    set master [get_property $cell ref_name]
    if {![string match BUF*_ASAP7_75t_R $master]} continue
    replace_cell [get_full_name $cell] [string map {_75t_R _75t_L} $master]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner FF -to $endpoint] 0] slack]
    if {$hold < $floor} {
      replace_cell [get_full_name $cell] $master
      incr kept
    } else {
      incr swapped
      if {$register && [get_property [lindex [find_timing_paths -path_delay max -corner SS -to $endpoint] 0] slack] >= 0} break
    }
  }
}
puts "closure: $swapped hold buffers swapped to low Vt, $kept kept for hold"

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
lappend figures clock_slew_ps [format %.1f [lindex [worst_clock_slew] 0]]
report_stage final [concat $figures [list router_markers [count_markers $build/route.drc.rpt] unrouted_nets [count_unrouted]]]
save_stage final
