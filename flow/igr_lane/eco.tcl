# Lane degree-threshold ECO

source flow/igr_lane/setup.tcl
set ::clock_tree_built 1
open_stage final $sdc_func $repair_corners
set build $::env(ECO_DIR)
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $repair_dont_use]
run_hook eco
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set anchors {}

# Hold the clock tree in place while the edits are legalized
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
  }
}

# Hold the cells of the port paths in place as well, and note the registers at their ends
# The frozen top was closed on this lane's port timing, so the edits may neither move these cells
# nor load or reclock a register that launches to or captures from a port. Reset, scan enable and
# test mode reach nearly every register and are left out.
proc plain_name {object} {
  return [string map {\\ ""} [get_full_name $object]]
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_core_n scan_en test_mode}} { lappend data_inputs $port }
}
set output_registers [dict create]
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set output_registers [plain_name $cell] 1
}
set port_registers $output_registers
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set port_registers [plain_name $cell] 1
}
set port_cells {}
foreach cell [concat [get_fanin -to [all_outputs] -only_cells] [get_fanout -from $data_inputs -only_cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend port_cells $inst
}
puts "ports: [llength $port_cells] cells of port paths held, [dict size $output_registers] registers launch to an output, [dict size $port_registers] meet a port"

# Take the port budgets' reference register from extracted wires
# The constraints place each port delay at the register nearest the mean clock arrival, which
# open_stage chose before extraction. That register comes 9.7 ps after the mean on extracted
# wires, which read the ring inputs' setup 9.7 ps too short (-4.7 ps against sign-off's +6.2 ps).
tool_step extraction_rules
tool_step extract
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Open the incremental session before any edit
tool_step eco_open

# Add one gate, its output on a new net named after it, its inputs on the nets given
proc eco_gate {name master inputs} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach {pin input} $inputs { [$inst findITerm $pin] connect $input }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  return $net
}

# Index the registers by the names that synthesis kept, without the suffix of their cell kind
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  set cut [string last "\$_" $plain]
  if {$cut > 0} { dict set registers [string range $plain 0 [expr {$cut - 1}]] $inst }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "no register $name in the base layout" }
  return [dict get $registers $name]
}

# Find the net on a pin of a cell
proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Take a register's output for the new logic, through a buffer beside it where it launches to an output
# The buffer's one pin, close by, loads the register's own net far less than the new gates' wires.
set taps 0
proc register_output {inst} {
  global output_registers anchors taps
  set net [pin_net $inst QN]
  if {![dict exists $output_registers [string map {\\ ""} [$inst getName]]]} { return $net }
  set name eco_tap_$taps
  incr taps
  dict set anchors $name $inst
  return [eco_gate $name BUFx2 [list A $net]]
}

# Collect the nets of an input's buffer tree, each with 1 where it follows the port and 0 where inverted
proc buffer_tree {port} {
  set tree [dict create]
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net sense
    dict set tree $net $sense
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set next $sense
      } elseif {[string match INV* $master]} {
        set next [expr {!$sense}]
      } else {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $next] }
      }
    }
  }
  return $tree
}

# Find the leaf net of a buffer tree, of the given sense, whose driver stands nearest a cell
# A leaf feeds logic alone, so a load added there stays off the trunk that every path shares.
proc nearest_leaf {tree sense inst} {
  lassign [$inst getLocation] x y
  set nearest Inf
  set found ""
  dict for {net net_sense} $tree {
    if {$net_sense != $sense} continue
    set driver ""
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set found $net
    }
  }
  if {$found eq ""} { error "no leaf of sense $sense in the buffer tree" }
  puts [format "reset: %s for %s, %.1f um away" [$found getName] [$inst getName] [ord::dbu_to_microns $nearest]]
  return $found
}

# Collect the flit fields, inverted, from the lane's ring input register
# The register stands at the ring input pins, and its scan flops give QN alone.
set valid_n [register_output [register ring_in_valid_port]]
foreach bit {0 1 2 3 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} {
  set data_n($bit) [register_output [register "ring_in_data_port\[$bit\]"]]
}

# Decode writes and reads of the threshold address, and reads of the revision address
set hop_low_one [eco_gate eco_hop_low_one NOR2x1 [list A $valid_n B $data_n(43)]]
set hop_one [eco_gate eco_hop_one AND3x1 [list A $data_n(45) B $data_n(44) C $hop_low_one]]
set kind_read [eco_gate eco_kind_read AND2x2 [list A $data_n(47) B $data_n(46)]]
set kind_low [eco_gate eco_kind_low INVx1 [list A $data_n(46)]]
set kind_write [eco_gate eco_kind_write AND2x2 [list A $data_n(47) B $kind_low]]
set address_a [eco_gate eco_address_a AND3x1 [list A $data_n(42) B $data_n(41) C $data_n(40)]]
set address_b [eco_gate eco_address_b AND3x1 [list A $data_n(39) B $data_n(38) C $data_n(37)]]
set address_c [eco_gate eco_address_c AND3x1 [list A $data_n(36) B $data_n(35) C $data_n(34)]]
set address_high_zero [eco_gate eco_address_high_zero AND3x1 [list A $address_a B $address_b C $address_c]]
set low_three [eco_gate eco_low_three NOR2x1 [list A $data_n(33) B $data_n(32)]]
set low_zero [eco_gate eco_low_zero AND2x2 [list A $data_n(33) B $data_n(32)]]
set at_threshold [eco_gate eco_at_threshold AND2x2 [list A $address_high_zero B $low_three]]
set at_revision [eco_gate eco_at_revision AND2x2 [list A $address_high_zero B $low_zero]]
set read_hop [eco_gate eco_read_hop AND2x2 [list A $hop_one B $kind_read]]
set write_hop [eco_gate eco_write_hop AND2x2 [list A $hop_one B $kind_write]]
set read_threshold [eco_gate eco_read_threshold AND2x2 [list A $read_hop B $at_threshold]]
set read_revision [eco_gate eco_read_revision AND2x2 [list A $read_hop B $at_revision]]
set write_threshold [eco_gate eco_write_threshold AND2x2 [list A $write_hop B $at_threshold]]
set write_threshold_n [eco_gate eco_write_threshold_n INVx1 [list A $write_threshold]]

# Take the reset from leaves of its buffer tree beside the new logic, in the sense that each gate needs
# A load on the port's own net delayed every reset path of the lane and moved its reset timing.
set reset_tree [buffer_tree rst_core_n]
set in_reset [nearest_leaf $reset_tree 0 [register u_regs.capture_enable]]
set in_reset_n [nearest_leaf $reset_tree 1 [register u_fec.u_ribm.result_mark]]
for {set bit 0} {$bit < 4} {incr bit} {
  set data($bit) [eco_gate eco_write_data_$bit INVx1 [list A $data_n($bit)]]
}

# Add the threshold register, reset to 15, on the scan enable of its chain neighbour
# SDFHx1 has QN alone, so each bit is read through an inverter where the true value is needed.
# The database keeps the brackets of register names escaped, and so must the new names, or the
# DEF reads them as bus bits and sign-off loses their pins.
set neighbour [register u_regs.capture_enable]
set scan_enable [[$neighbour findITerm SE] getNet]
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] "u_regs.deg_threshold\\\[$bit\\\]\$_SDFFE_PP1P_"]
  set threshold_n($bit) [odb::dbNet_create $block "eco_threshold_n_$bit"]
  [$flop findITerm QN] connect $threshold_n($bit)
  [$flop findITerm SE] connect $scan_enable
  set threshold($bit) [eco_gate eco_threshold_$bit INVx1 [list A $threshold_n($bit)]]
  set next [eco_gate eco_threshold_next_$bit AO221x1 [list A1 $write_threshold A2 $data($bit) \
    B1 $write_threshold_n B2 $threshold($bit) C $in_reset]]
  [$flop findITerm D] connect $next
  set threshold_flop($bit) $flop
}

# Insert the four flops into the neighbour's chain, behind the neighbour
set chain_net [[$neighbour findITerm QN] getNet]
set successor {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { lappend successor $iterm }
}
if {[llength $successor] != 1} { error "the neighbour's chain has [llength $successor] successors" }
set successor [lindex $successor 0]
set net $chain_net
for {set bit 0} {$bit < 4} {incr bit} {
  [$threshold_flop($bit) findITerm SI] connect $net
  set net $threshold_n($bit)
}
$successor disconnect
$successor connect $net
puts "scan: deg_threshold\[3:0\] follow [$neighbour getName] and lead to [[$successor getInst] getName]"

# Return the threshold in place of 15 at its address, and the new revision at address 0
proc take_over_input {inst pin} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  return [list $iterm $old]
}
set read_revision_n [eco_gate eco_read_revision_n INVx1 [list A $read_revision]]
for {set bit 0} {$bit < 4} {incr bit} {
  set read_register [register "u_regs.ring_out_data\[$bit\]"]
  lassign [take_over_input $read_register D] iterm old
  set keep [eco_gate eco_read_keep_$bit NAND2x1 [list A $read_threshold B $threshold_n($bit)]]
  switch $bit {
    0 {
      set keep [eco_gate eco_read_keep_0_revision AND2x2 [list A $keep B $read_revision_n]]
      set next [eco_gate eco_read_data_0 AND2x2 [list A $old B $keep]]
    }
    1 { set next [eco_gate eco_read_data_1 AO21x1 [list A1 $old A2 $keep B $read_revision]] }
    default { set next [eco_gate eco_read_data_$bit AND2x2 [list A $old B $keep]] }
  }
  $iterm connect $next
  dict set anchors [string range [$next getName] 0 end-4] $read_register
}

# Compare the locator length with the threshold on the flops' inverted outputs
# With both sides inverted, length > threshold holds where threshold_n > length_n, which a
# majority chain gives from the lowest bit up.
for {set bit 0} {$bit < 5} {incr bit} {
  set length($bit) [eco_gate eco_length_$bit INVx1 [list A [register_output [register "u_fec.u_ribm.bm_length\[$bit\]"]]]]
}
set above [eco_gate eco_above_0 AND2x2 [list A $threshold_n(0) B $length(0)]]
for {set bit 1} {$bit < 4} {incr bit} {
  set above [eco_gate eco_above_$bit MAJx2 [list A $threshold_n($bit) B $length($bit) C $above]]
}
set exceeded [eco_gate eco_threshold_exceeded OR2x2 [list A $length(4) B $above]]

# Mark the codeword where its result is valid and the threshold is exceeded
set result_valid [eco_gate eco_result_valid INVx1 [list A [register_output [register u_fec.u_ribm.result_valid]]]]
set mark_added [eco_gate eco_mark_added AND3x1 [list A $in_reset_n B $result_valid C $exceeded]]
set mark_register [register u_fec.u_ribm.result_mark]
lassign [take_over_input $mark_register D] iterm old
$iterm connect [eco_gate eco_result_mark OR2x2 [list A $old B $mark_added]]
foreach name {eco_result_mark eco_mark_added eco_result_valid eco_threshold_exceeded eco_above_3 eco_above_2 eco_above_1 eco_above_0} {
  dict set anchors $name $mark_register
}

# Put each new cell beside the register that it feeds, or else at the centre of the pins that it connects
# The gates that a register's D pin takes over stand beside it, and so does the compare, whose
# threshold inputs change only by configuration.
set added {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} continue
  if {[dict exists $anchors [$inst getName]]} {
    $inst setLocation {*}[[dict get $anchors [$inst getName]] getLocation]
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $inst setPlacementStatus PLACED
  lappend added [$inst getName]
}
puts "eco: [llength $added] cells added"
global_connect

# Hang the threshold register on the nearest plain clock leaf that clocks no port register
# Four more sinks delay every flop on their leaf by a few ps, which on a register that a port
# reaches, or that reaches a port, moves the lane's port timing, the frozen top's reference.
set x 0
set y 0
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [$threshold_flop($bit) getLocation] flop_x flop_y
  set x [expr {$x + $flop_x / 4}]
  set y [expr {$y + $flop_y / 4}]
}
set nearest Inf
set clock_leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set plain 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [dict exists $port_registers [string map {\\ ""} [$inst getName]]]} {
      set plain 0
      break
    }
  }
  if {!$plain || $driver eq "" || [buffered_port $net] ne "clk_core"} continue
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set clock_leaf $net
  }
}
if {$clock_leaf eq ""} { error "no plain clock leaf without port registers" }
for {set bit 0} {$bit < 4} {incr bit} { [$threshold_flop($bit) findITerm CLK] connect $clock_leaf }
puts [format "clock: deg_threshold\[3:0\] on %s, %.1f um from its driver, %d port registers kept off" \
  [$clock_leaf getName] [ord::dbu_to_microns $nearest] [dict size $port_registers]]

# Place, route and time the edits, then repair on extracted wires
set result [tool_step eco_route]
puts "eco edits: $result"

# Hold every cell and net of the base layout through the repair
# The repair then sizes and buffers only the added cells and the nets that they drive, at the
# routed stage's margins. Left free, it padded hold on base paths that the edits never touched,
# the lane's rx inputs among them, and moved the port timing that the frozen top was closed on.
set added_cells [dict create]
foreach name $added { dict set added_cells $name 1 }
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $added_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {$driver ne "" && [dict exists $added_cells $driver]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "repair: [llength $held_cells] base cells and [llength $held_nets] base nets held, [dict size $added_cells] added cells free"

# Repair the edits' own paths on extracted wires
run_hook routed

# Release the base layout again
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Report timing on extracted wires at both corners, the port budgets taken from them again
tool_step extraction_rules
tool_step extract
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/final.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/final.hold.txt
report_checks -path_delay max -through [get_nets eco_*_out] -digits 1 > $build/eco.paths.txt
report_limits $build/final.electrical.txt
set faults [run_hook wiring]
report_stage final [list router_markers [count_markers $build/route.drc.rpt] \
  wiring_faults [expr {$faults eq "" ? 0 : $faults}] unrouted_nets [count_unrouted] \
  eco_cells_added [llength $added] cells_before $start_cells cells_after [llength [$block getInsts]]]
foreach inst $port_cells { $inst setPlacementStatus PLACED }
save_stage final
