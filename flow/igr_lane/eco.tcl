# Lane degree-threshold ECO

source flow/igr_lane/setup.tcl
set ::clock_tree_built 1

# Read the ECO stage's own hooks
# They sit apart from the shared hook file, so that adding one leaves the base stages' inputs unchanged.
source [file join [file dirname $::env(LAYOUT_HOOKS)] eco_hooks.tcl]
open_stage final $sdc_func $repair_corners
set build $::env(ECO_DIR)
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $repair_dont_use]
run_hook eco
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set anchors {}

# Hold every cell of the base layout in place while the edits are legalized
# Legalization otherwise shifts base cells aside, and their nets, clock leaves among them, are
# routed again. The new cells go into free sites alone. Fillers are taken out and put back anew.
set held_in_place {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match FILLER* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
  lappend held_in_place $inst
}

# Note the cells of the port paths and the registers at their ends
# The frozen top was closed on this lane's port timing, so the edits may neither slow these paths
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
set input_registers [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set input_registers [plain_name $cell] 1
}
set port_registers [dict merge $output_registers $input_registers]
set port_cells [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -only_cells] [get_fanout -from $data_inputs -only_cells]] {
  dict set port_cells [plain_name $cell] 1
}
puts "ports: [llength $held_in_place] base cells held, [dict size $port_cells] cells on port paths, [dict size $output_registers] registers launch to an output, [dict size $port_registers] meet a port"

# Take the port budgets' reference register from extracted wires
# The constraints place each port delay at the register nearest the mean clock arrival, which
# open_stage chose before extraction. That register comes 9.7 ps after the mean on extracted
# wires, which read the ring inputs' setup 9.7 ps too short (-4.7 ps against sign-off's +6.2 ps).
tool_step extraction_rules
tool_step extract
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Note the paths that set the timing of the reset, scan enable and test mode ports
# The views give each of these ports the worst of its paths, so a few ps of clock delay on the
# leaf of its register, or a new wire beside one of its nets, move the port's arcs. New sinks on
# the leaf of u_regs.filter_aborted made the hold constraint of rst_core_n 4.07 ps more demanding
# (run r24), and a new wire beside a reset buffer's output moved its setup constraint by 1.09 ps.
# Every path within control_margin of a port's worst setup or hold slack, on either edge, is kept
# clear like a port path, its register and its cells alike.
set control_margin 10.0
set control_registers [dict create]
foreach port {rst_core_n scan_en test_mode} {
  foreach {corner delay edge} [concat {*}[lmap corner $repair_corners {
      list $corner min rise_from $corner min fall_from $corner max rise_from $corner max fall_from }]] {
    # Ports held by case analysis have no paths, which find_timing_paths reports as an error
    if {[catch {find_timing_paths -$edge [get_ports $port] -path_delay $delay -corner $corner \
           -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack} paths] || ![llength $paths]} continue
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
      if {[get_property $path slack] > $worst + $control_margin} break
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {$cell ne ""} { dict set control_registers [plain_name $cell] 1 }
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} { dict set port_cells [plain_name $cell] 1 }
      }
    }
  }
}
set port_registers [dict merge $port_registers $control_registers]
puts "control ports: [dict size $control_registers] registers within $control_margin ps of a worst reset, scan enable or test mode path, [dict size $port_cells] cells on port paths"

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
# Leaves driven from a port path are passed over, as a load there moves the port's arcs.
proc nearest_leaf {tree sense inst} {
  global port_cells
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
    if {!$leaf || $driver eq "" || [dict exists $port_cells [string map {\\ ""} [$driver getName]]]} continue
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

# Find the wires that the edits must keep away from: the port paths' nets and the clock tree
# The router lays new and rerouted wires on free tracks beside any wire. Beside a port path's
# wire such a neighbour adds 0.1 to 0.3 fF, which moved the lane's clock-to-output arcs by up to
# 3 ps (run r16). The nets that the edits connect to are rerouted anyway and are left out.
set edited_nets [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set edited_nets [$net getName] $net }
  }
}
set kept_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $edited_nets $name]} continue
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    dict set kept_nets $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [string map {\\ ""} [[$iterm getInst] getName]]
    if {[dict exists $port_cells $driver]} { dict set kept_nets $name $net }
  }
}

# Bound the search by boxes around the edited nets, 10 um beyond their pins
set margin [ord::microns_to_dbu 10.0]
set edge [ord::microns_to_dbu 0.5]
set die [$block getDieArea]
set boxes {}
dict for {name net} $edited_nets {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
  lappend boxes [list [expr {max($x0, [$die xMin] + $edge)}] [expr {max($y0, [$die yMin] + $edge)}] \
    [expr {min($x1, [$die xMax] - $edge)}] [expr {min($y1, [$die yMax] - $edge)}]]
}
proc in_boxes {x0 y0 x1 y1} {
  global boxes
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x1 > $box_x0 && $x0 < $box_x1 && $y1 > $box_y0 && $y0 < $box_y1} { return 1 }
  }
  return 0
}
set region [lindex $boxes 0]
foreach box $boxes {
  lassign $box box_x0 box_y0 box_x1 box_y1
  lassign $region x0 y0 x1 y1
  set region [list [expr {min($x0, $box_x0)}] [expr {min($y0, $box_y0)}] [expr {max($x1, $box_x1)}] [expr {max($y1, $box_y1)}]]
}
lassign $region region_x0 region_y0 region_x1 region_y1

# Keep the new cells off the kept nets' cells and from under their M2 wires
# A new cell beside such a cell, or under its M2 wire, makes the router enter that cell's pins
# anew and reroute the kept net.
set keep_side [ord::microns_to_dbu 0.108]
set keep_row [ord::microns_to_dbu 0.135]
set place_blockages {}
set kept_cells [dict create]
dict for {name net} $kept_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $kept_cells [$inst getName]]} continue
    set box [$inst getBBox]
    if {![in_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    dict set kept_cells [$inst getName] 1
    lappend place_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $keep_side}] [$box yMin] \
      [expr {[$box xMax] + $keep_side}] [$box yMax]]
  }
}

# Collect the shapes of a net's wire, a via on both of its layers
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
    }
  }
  return $shapes
}

# Note a shape on a layer, in bins of 2 um, with the spacing that it asks of others
set bin [ord::microns_to_dbu 2.0]
set occupied [dict create]
proc occupy {layer x0 y0 x1 y1 space} {
  global occupied bin
  for {set bin_x [expr {$x0 / $bin}]} {$bin_x <= $x1 / $bin} {incr bin_x} {
    for {set bin_y [expr {$y0 / $bin}]} {$bin_y <= $y1 / $bin} {incr bin_y} {
      dict lappend occupied "$layer,$bin_x,$bin_y" [list $x0 $y0 $x1 $y1 $space]
    }
  }
}

# Note every shape of the region on the signal layers, and the kept nets' plain wires
# Wide shapes, non-default rules, supply vias, pins and macros ask three spacings, which keeps the
# blocked tracks clear of their wider spacing and end-of-line rules.
set keep_layers {M2 M3 M4 M5 M6}
set tech [$block getTech]
foreach name $keep_layers {
  set layer [$tech findLayer $name]
  set keep_width($name) [$layer getWidth]
  set keep_space($name) [$layer getSpacing]
}
set kept_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1 || [$box yMax] < $region_y0 || [$box yMin] > $region_y1} continue
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          set layers [list $layer]
        } else {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {$via eq "NULL"} continue
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        }
        foreach layer $layers {
          set name [$layer getName]
          if {$name ni $keep_layers} continue
          set wide [expr {$layer ne [$box getTechLayer] || min([$box getDX], [$box getDY]) > $keep_width($name)}]
          occupy $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$wide ? 3 * $keep_space($name) : $keep_space($name)}]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1 || [$box yMax] < $region_y0 || [$box yMin] > $region_y1} continue
  set kept [dict exists $kept_nets [$net getName]]
  set rule [$net getNonDefaultRule]
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 via
    if {$layer ni $keep_layers} continue
    set wide [expr {$rule ne "NULL" || min($x1 - $x0, $y1 - $y0) > $keep_width($layer)}]
    occupy $layer $x0 $y0 $x1 $y1 [expr {$wide ? 3 * $keep_space($layer) : $keep_space($layer)}]
    if {!$kept || $via || $wide || ![in_boxes $x0 $y0 $x1 $y1]} continue
    lappend kept_shapes [list $layer $x0 $y0 $x1 $y1]
    if {$layer eq "M2"} {
      lappend place_blockages [odb::dbBlockage_create $block [expr {$x0 - $keep_side}] [expr {$y0 - $keep_row}] \
        [expr {$x1 + $keep_side}] [expr {$y1 + $keep_row}]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $keep_layers} continue
      occupy [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {3 * $keep_space([$layer getName])}]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach name $keep_layers { occupy $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {3 * $keep_space($name)}] }
}

# Find the free pieces of a track strip, at least 0.2 um long
# Each noted shape blocks the strip where it comes within its spacing across the strip or 0.1 um
# along it, and the strip's ends stay 0.1 um inside those of the kept wire.
set end_space [ord::microns_to_dbu 0.1]
proc free_pieces {layer x0 y0 x1 y1 vertical} {
  global occupied bin end_space
  set cuts {}
  set seen [dict create]
  for {set bin_x [expr {$x0 / $bin}]} {$bin_x <= $x1 / $bin} {incr bin_x} {
    for {set bin_y [expr {$y0 / $bin}]} {$bin_y <= $y1 / $bin} {incr bin_y} {
      if {![dict exists $occupied "$layer,$bin_x,$bin_y"]} continue
      foreach shape [dict get $occupied "$layer,$bin_x,$bin_y"] {
        if {[dict exists $seen $shape]} continue
        dict set seen $shape 1
        lassign $shape shape_x0 shape_y0 shape_x1 shape_y1 space
        if {$vertical} {
          set across [expr {$shape_x1 + $space > $x0 && $shape_x0 - $space < $x1}]
          set along [list [expr {$shape_y0 - $end_space}] [expr {$shape_y1 + $end_space}]]
        } else {
          set across [expr {$shape_y1 + $space > $y0 && $shape_y0 - $space < $y1}]
          set along [list [expr {$shape_x0 - $end_space}] [expr {$shape_x1 + $end_space}]]
        }
        if {$across} { lappend cuts $along }
      }
    }
  }
  if {$vertical} {
    set low [expr {$y0 + $end_space}]
    set high [expr {$y1 - $end_space}]
  } else {
    set low [expr {$x0 + $end_space}]
    set high [expr {$x1 - $end_space}]
  }
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $low} continue
    set end [expr {min($cut_low, $high)}]
    if {$end - $low >= 2 * $end_space} { lappend pieces [list $low $end] }
    set low [expr {max($low, $cut_high)}]
    if {$low >= $high} break
  }
  if {$high - $low >= 2 * $end_space} { lappend pieces [list $low $high] }
  set rects {}
  foreach piece $pieces {
    lassign $piece low high
    if {$vertical} { lappend rects [list $x0 $low $x1 $high] } else { lappend rects [list $low $y0 $high $y1] }
  }
  return $rects
}

# Block the two free tracks on each side of the kept wires while the edits are routed
# A neighbour two tracks away still added 0.12 fF over 7 um, so one track was not enough.
set obstructions {}
foreach shape $kept_shapes {
  lassign $shape layer x0 y0 x1 y1
  set width $keep_width($layer)
  set space $keep_space($layer)
  set vertical [expr {$x1 - $x0 < $y1 - $y0}]
  set strips {}
  foreach track {0 1} {
    set offset [expr {$space + $track * ($width + $space)}]
    if {$vertical} {
      lappend strips [list [expr {$x0 - $offset - $width}] $y0 [expr {$x0 - $offset}] $y1]
      lappend strips [list [expr {$x1 + $offset}] $y0 [expr {$x1 + $offset + $width}] $y1]
    } else {
      lappend strips [list $x0 [expr {$y0 - $offset - $width}] $x1 [expr {$y0 - $offset}]]
      lappend strips [list $x0 [expr {$y1 + $offset}] $x1 [expr {$y1 + $offset + $width}]]
    }
  }
  foreach strip $strips {
    lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
    set strip_x0 [expr {max($strip_x0, $region_x0)}]
    set strip_y0 [expr {max($strip_y0, $region_y0)}]
    set strip_x1 [expr {min($strip_x1, $region_x1)}]
    set strip_y1 [expr {min($strip_y1, $region_y1)}]
    if {$strip_x1 <= $strip_x0 || $strip_y1 <= $strip_y0} continue
    foreach rect [free_pieces $layer $strip_x0 $strip_y0 $strip_x1 $strip_y1 $vertical] {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect]
      occupy $layer {*}$rect $space
    }
  }
}
puts "keep out: [dict size $kept_nets] kept nets, [llength $kept_shapes] of their wires near [dict size $edited_nets] edited nets, [llength $obstructions] track pieces and [llength $place_blockages] cell sites blocked"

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

# Release the base layout again, and count the routing markers without the blocked tracks
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach blockage $place_blockages { odb::dbBlockage_destroy $blockage }
foreach inst $held_in_place { $inst setPlacementStatus PLACED }
tool_step check_routes $build/route.drc.rpt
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
save_stage final
