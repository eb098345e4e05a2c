# Lane degree-threshold ECO

source flow/igr_lane/setup.tcl
set ::clock_tree_built 1
open_stage final $sdc_func $repair_corners
set build $::env(ECO_DIR)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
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

# Open the incremental session before any edit
extract_parasitics -for_timing
follow_edits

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

# Find a pin's net on a named cell
proc pin_net {inst_name pin} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet]
}

# Find the net behind an input port, past the port's own buffer
proc port_signal {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} { return $net }
  foreach iterm [[lindex $loads 0] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# Collect the flit fields, inverted, from the lane's ring input register
# The register stands at the ring input pins, and its scan flops give QN alone.
set valid_n [pin_net {ring_in_valid_port$_SDFF_PP0_} QN]
set in_reset_n [port_signal rst_core_n]
foreach bit {0 1 2 3 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} {
  set data_n($bit) [pin_net "ring_in_data_port\[$bit\]\$_DFF_P_" QN]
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
set in_reset [eco_gate eco_in_reset INVx1 [list A $in_reset_n]]
for {set bit 0} {$bit < 4} {incr bit} {
  set data($bit) [eco_gate eco_write_data_$bit INVx1 [list A $data_n($bit)]]
}

# Add the threshold register, reset to 15, on the clock leaf and scan enable of its chain neighbour
# SDFHx1 has QN alone, so each bit is read through an inverter where the true value is needed.
# The database keeps the brackets of register names escaped, and so must the new names, or the
# DEF reads them as bus bits and sign-off loses their pins.
set neighbour [$block findInst {u_regs.capture_enable$_SDFFE_PP0P_}]
set clock_leaf [[$neighbour findITerm CLK] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] "u_regs.deg_threshold\\\[$bit\\\]\$_SDFFE_PP1P_"]
  set threshold_n($bit) [odb::dbNet_create $block "eco_threshold_n_$bit"]
  [$flop findITerm QN] connect $threshold_n($bit)
  [$flop findITerm CLK] connect $clock_leaf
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
proc take_over_input {inst_name pin} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  return [list $iterm $old]
}
set read_revision_n [eco_gate eco_read_revision_n INVx1 [list A $read_revision]]
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [take_over_input "u_regs.ring_out_data\[$bit\]\$_DFF_P_" D] iterm old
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
  dict set anchors [string range [$next getName] 0 end-4] "u_regs.ring_out_data\[$bit\]\$_DFF_P_"
}

# Compare the locator length with the threshold on the flops' inverted outputs
# With both sides inverted, length > threshold holds where threshold_n > length_n, which a
# majority chain gives from the lowest bit up.
for {set bit 0} {$bit < 5} {incr bit} {
  set length($bit) [eco_gate eco_length_$bit INVx1 [list A [pin_net "u_fec.u_ribm.bm_length\[$bit\]\$_SDFFE_PP0P_" QN]]]
}
set above [eco_gate eco_above_0 AND2x2 [list A $threshold_n(0) B $length(0)]]
for {set bit 1} {$bit < 4} {incr bit} {
  set above [eco_gate eco_above_$bit MAJx2 [list A $threshold_n($bit) B $length($bit) C $above]]
}
set exceeded [eco_gate eco_threshold_exceeded OR2x2 [list A $length(4) B $above]]

# Mark the codeword where its result is valid and the threshold is exceeded
set result_valid [eco_gate eco_result_valid INVx1 [list A [pin_net {u_fec.u_ribm.result_valid$_SDFF_PP0_} QN]]]
set mark_added [eco_gate eco_mark_added AND3x1 [list A $in_reset_n B $result_valid C $exceeded]]
lassign [take_over_input {u_fec.u_ribm.result_mark$_SDFFE_PP0P_} D] iterm old
$iterm connect [eco_gate eco_result_mark OR2x2 [list A $old B $mark_added]]
foreach name {eco_result_mark eco_mark_added eco_result_valid eco_threshold_exceeded eco_above_3 eco_above_2 eco_above_1 eco_above_0} {
  dict set anchors $name {u_fec.u_ribm.result_mark$_SDFFE_PP0P_}
}

# Put each new cell beside the register that it feeds, or else at the centre of the pins that it connects
# The gates that a register's D pin takes over stand beside it, and so does the compare, whose
# threshold inputs change only by configuration.
set added {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} continue
  if {[dict exists $anchors [$inst getName]]} {
    $inst setLocation {*}[[$block findInst [dict get $anchors [$inst getName]]] getLocation]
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

# Place, route and time the edits, then repair on extracted wires
set result [follow_edits -detailed -route_args [list -output_drc $build/route.drc.rpt]]
puts "eco edits: $result"

# Repair what the edits broke, to 5 ps at both corners
# The frozen layout holds hold at FF with less than the routed stage's 10 ps, which would
# otherwise have the repair pad paths far from the edits.
set setup_margin 5
set routed_hold_margin 5
run_hook routed
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Report timing on extracted wires at both corners
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/final.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/final.hold.txt
report_checks -path_delay max -through [get_nets eco_*_out] -digits 1 > $build/eco.paths.txt
report_limits $build/final.electrical.txt
set faults [run_hook wiring]
report_stage final [list router_markers [count_markers $build/route.drc.rpt] \
  wiring_faults [expr {$faults eq "" ? 0 : $faults}] unrouted_nets [count_unrouted] \
  eco_cells_added [llength $added] cells_before $start_cells cells_after [llength [$block getInsts]]]
save_stage final
