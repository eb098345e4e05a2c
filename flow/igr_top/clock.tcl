# Top clock trees

source flow/igr_top/setup.tcl
open_stage place $sdc_func $repair_corners
set_dont_use [concat $dont_use_cells $repair_dont_use]
run_hook clock

set block [ord::get_db_block]
set lanes [instances_of igr_lane]

# Take the SRAMs off the clock nets
set unhooked [unhook_macro_clocks]

# Take the lanes and the top's own registers off the core clock net
set core_net [[$block findBTerm clk_core] getNet]
set core_loads {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] getName] ni $lanes} { lappend core_loads $iterm }
  $iterm disconnect
}

# Place the trunk from the corner pin up the west margin and east along the channel
# The west margin holds no rows, so the first buffer stands in the rows below the lanes and
# drives the whole climb to the channel. Along the channel one buffer stands above each lane's
# clock pin. A repeater halves each 173 um span between two of them, since one wide wire of that
# length gave the next buffer a 151 ps edge at SS.
set net [add_clock_buffer clock_trunk_0 $trunk_buffer 3.0 1.5 $core_net]
set trunk_nets [list $net]
set net [add_clock_buffer clock_trunk_1 $trunk_buffer 3.0 $trunk_row $net]
lappend trunk_nets $net
set trunk_x 3.0
set index 2
set repeaters 0
foreach lane $lanes {
  set pin_box [[[$block findInst $lane] findITerm clk_core] getBBox]
  set lane_x [ord::dbu_to_microns [$pin_box xCenter]]

  # Repeat the trunk halfway along a long span
  if {$lane_x - $trunk_x > $repeater_span} {
    set net [add_clock_buffer clock_repeater_$lane $trunk_buffer [expr {($trunk_x + $lane_x) / 2.0}] $trunk_row $net]
    lappend trunk_nets $net
    incr repeaters
  }

  # Buffer the trunk above the lane's clock pin
  set net [add_clock_buffer clock_trunk_$index $trunk_buffer $lane_x $trunk_row $net]
  lappend trunk_nets $net
  dict set lane_nets $lane $net
  set trunk_x $lane_x
  incr index

  # Tap the lane's clock pin from the trunk buffer above it
  set tap [add_clock_buffer clock_tap_$lane $tap_buffer $lane_x $tap_row $net]
  [[$block findInst $lane] findITerm clk_core] connect $tap
}

# Route the trunk on wide wires
create_ndr -name clock_trunk -width [list M4:M7 $trunk_width] -spacing [list M4:M7 $trunk_spacing]
foreach trunk $trunk_nets { assign_ndr -ndr clock_trunk -net [$trunk getName] }
run_hook clock_trunk

# Tap the top's own registers from the trunk between the middle lanes
set middle [dict get $lane_nets [lindex $lanes [expr {[llength $lanes] / 2 - 1}]]]
set register_net [add_clock_buffer clock_tap_registers $tap_buffer {*}$register_tap $middle]
foreach iterm $core_loads { $iterm connect $register_net }
detailed_placement
global_connect
puts "trunk: $index buffers and $repeaters repeaters, taps for [llength $lanes] lanes and [llength $core_loads] top registers"

# Estimate clock wires on M5, where the trees' trunks run
set_wire_rc -clock -layer M5

# Build the register trees of both clocks below their taps, skew bounded below the block's 120 ps
clock_tree_synthesis -clk_nets [list [$register_net getName] clk_host] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Hang the SRAMs on the register trees, each beside its nearest leaf
hang_macro_clocks $unhooked $macro_clock_buffer
detailed_placement
estimate_parasitics -placement
run_hook clock_tree

# Read the lane's own insertion at the slow corner
lassign [block_clock_figures build/igr_lane/final.json] lane_early lane_late
set lane_mean [expr {($lane_early + $lane_late) / 2.0}]

# Delay the register tap, then the west lane taps, until every lane's flops and the top's own
# are clocked together at the slow corner
unset_timing_derate
balance_clock_taps $lanes $lane_mean {estimate_parasitics -placement}
detailed_placement
global_connect

# Read the constraints again, so that port budgets count from the trees' mean arrival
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

# Report the trees and timing at both corners
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/clock.skew.txt
report_clock_latency -digits 1 > $build/clock.latency.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/clock.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/clock.hold.txt
report_limits $build/clock.electrical.txt

# Measure insertion and skew at the flops without the derates, the lanes' own flops included
unset_timing_derate
set figures [list lane_pins_ss_ps [format {[%s]} [join [lmap lane $lanes { format %.1f [pin_arrival $lane/clk_core] }] ", "]]]
lassign [block_register_spread clk_core $lanes [block_clock_figures build/igr_lane/final.json]] \
  slow_early slow_late fast_early fast_late
lappend figures ss_clk_core_ps [spread_figure $slow_early $slow_late] ff_clk_core_ps [spread_figure $fast_early $fast_late]
lassign [register_spread clk_host] slow_early slow_late fast_early fast_late
lappend figures ss_clk_host_ps [spread_figure $slow_early $slow_late] ff_clk_host_ps [spread_figure $fast_early $fast_late]
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_stage clock $figures
save_stage clock
