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
# drives the whole climb to the channel. Along the channel, buffers stand at an even pitch from
# above the west lane's clock pin to above the east lane's, at most trunk_span apart. One wide
# wire over the 173 um from one lane to the next gave the next buffer a 151 ps edge at SS, and a
# buffer above each lane with a repeater between them cost one stage more than this pitch.
set net [add_clock_buffer clock_trunk_0 $trunk_buffer 3.0 1.5 $core_net]
set trunk_nets [list $net]
set net [add_clock_buffer clock_trunk_1 $trunk_buffer 3.0 $trunk_row $net]
lappend trunk_nets $net
set lane_xs [lmap lane $lanes { ord::dbu_to_microns [[[[$block findInst $lane] findITerm clk_core] getBBox] xCenter] }]
set west_x [lindex $lane_xs 0]
set spans [expr {int(ceil(([lindex $lane_xs end] - $west_x) / $trunk_span))}]
set pitch [expr {([lindex $lane_xs end] - $west_x) / $spans}]
set channel_nets {}
for {set step 0} {$step <= $spans} {incr step} {
  set net [add_clock_buffer clock_trunk_[expr {$step + 2}] $trunk_buffer [expr {$west_x + $step * $pitch}] $trunk_row $net]
  lappend trunk_nets $net
  lappend channel_nets $net
}

# Find the trunk net that passes above a point of the channel
proc channel_net {x} {
  global channel_nets west_x pitch
  return [lindex $channel_nets [expr {int(floor(($x - $west_x) / $pitch + 1e-6))}]]
}

# Tap each lane's clock pin from the trunk above it
foreach lane $lanes lane_x $lane_xs {
  set tap [add_clock_buffer clock_tap_$lane $tap_buffer $lane_x $tap_row [channel_net $lane_x]]
  [[$block findInst $lane] findITerm clk_core] connect $tap
}

# Route the trunk on wide wires
create_ndr -name clock_trunk -width [list M4:M7 $trunk_width] -spacing [list M4:M7 $trunk_spacing]
foreach trunk $trunk_nets { assign_ndr -ndr clock_trunk -net [$trunk getName] }
run_hook clock_trunk

# Tap the top's own registers from the trunk between the middle lanes
set register_net [add_clock_buffer clock_tap_registers $tap_buffer {*}$register_tap [channel_net [lindex $register_tap 0]]]
foreach iterm $core_loads { $iterm connect $register_net }
detailed_placement
global_connect
puts [format "trunk: %d buffers, %d along the channel %.1f um apart, taps for %d lanes and %d top registers" \
  [llength $trunk_nets] [expr {$spans + 1}] $pitch [llength $lanes] [llength $core_loads]]

# Estimate clock wires on M5, where the trees' trunks run
set_wire_rc -clock -layer M5

# Build the register trees of both clocks below their taps, skew bounded below the block's 120 ps
tool_step tree_synthesis -clk_nets [list [$register_net getName] clk_host] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Hang the SRAMs on the register trees, each beside its nearest leaf
hang_macro_clocks $unhooked $macro_clock_buffer leaf
detailed_placement
estimate_parasitics -placement
run_hook clock_tree

# Upsize tree buffers whose nets reach a pin over the slew target
repair_clock_slew $clock_slew_target $clock_slew_sizes {estimate_parasitics -placement}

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

# Clock the trigger input register from the net above its leaf, through one delay buffer
# trig_in may change right at the clock edge, so a register on a late leaf needs hold buffers at FF
# that take about three times their delay out of the setup window at SS. Without the delay buffer
# the register came 36 ps before the mean arrival at SS, over the port skew limit of 34.5 ps.
set trigger_flops 0
foreach inst [$block getInsts] {
  if {![string match {u_record.u_merge.trig_pin_q*} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  set box [$inst getBBox]
  delay_clock_pin $clock_pin clock_delay_trigger $delay_buffer \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
  puts "trigger register [$inst getName]: clocked from [$parent getName] above [$leaf getName], through one delay buffer"
  incr trigger_flops
}
if {$trigger_flops != 1} { error "found $trigger_flops trigger input registers, not one" }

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
lappend figures clock_slew_ps [format %.1f [lindex [worst_clock_slew] 0]]
report_stage clock $figures
save_stage clock
