# Flow library

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Tool settings that are no part of the flow
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
proc run_hook {name} {
  if {[llength [info commands ::hook_$name]]} { return [::hook_$name] }
  return ""
}

# Run a step that only the tool's own commands can do
# Unlike an optional hook, a missing one stops the run, so that no step falls back silently.
proc tool_step {name args} {
  if {![llength [info commands ::hook_$name]]} {
    error "no hook_$name for the step $name: set LAYOUT_HOOKS to the layout tool's hook file"
  }
  return [::hook_$name {*}$args]
}

# Repair slew, load and fanout with the functional mode's case analysis lifted
# A constant net has no slew, so the scan enable and test mode trees would else keep all their
# loads on one driver, and repairs would size their cells down with no limit. Only the top has
# a test mode port.
proc repair_limits {} {
  global slew_margin cap_margin
  set held [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $held
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 $held
}

# Report slew, load and fanout violations with the case analysis lifted
proc report_limits {file} {
  set held [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $held
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 $held
}

# Count the markers of a detailed routing report
proc count_markers {report} {
  if {![file exists $report]} { return 0 }
  set source [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
  return $count
}

# Count the signal nets with two or more pins and no wire
proc count_unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

# Cells that scan, repair and the tree may not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Read the kit's views of one or more corners, then the macros and hardened blocks
proc load_libraries {corners} {
  global platform macro_masters loaded_corners
  set loaded_corners $corners
  if {[llength $corners] > 1} { define_corners {*}$corners }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
  foreach {lef lib} [block_view_files [lindex $corners 0]] { read_lef $lef }

  set dir $platform/lib/NLDM
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
      read_liberty {*}$scope $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scope $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty {*}$scope $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scope $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      read_liberty {*}$scope $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters { read_liberty {*}$scope $dir/$macro.lib }
    foreach {lef lib} [block_view_files $corner] { read_liberty {*}$scope $lib }
  }
}

# List the LEF and Liberty of each hardened block at one corner
proc block_view_files {corner} {
  global block_views
  set files {}
  foreach name $block_views {
    lappend files build/$name/views/$name.lef build/$name/views/${name}_$corner.lib
  }
  return $files
}

# Set wire values and routing layers of the block
proc set_wires {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Save a stage as database and DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
  puts "saved $build/$name.odb and $build/$name.def"
}

# Open a saved stage with its constraints, at the given corners or the block's own
proc open_stage {name sdc {corners ""}} {
  global build corner
  if {$corners eq ""} { set corners $corner }
  load_libraries $corners
  read_db $build/$name.odb
  read_sdc $sdc
  set_wires
}

# Find the instances of a master, in the natural order of their names
proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Names of the ports that fit a pattern, in the natural order of their bits
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}

# Place one macro with its lower left corner at x y in microns, inside the core
# The height goes on the 0.048 um grid of the M4 tracks, which the SRAMs' pins use.
proc put_macro {name x y orient} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set grid 0.048
  set y [expr {round($y / $grid) * $grid}]
  set top [expr {[ord::dbu_to_microns [$core yMax]] - [ord::dbu_to_microns [$master getHeight]]}]
  if {$y > $top + 1e-6} { set y [expr {floor($top / $grid) * $grid}] }
  if {$y < [ord::dbu_to_microns [$core yMin]] - 1e-6} { set y [expr {$y + $grid}] }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  return [ord::dbu_to_microns [$box yMin]]
}

# Keep a routing layer off the pin edge of each instance of a macro
# The router then enters the macro's M4 pins along M4. A via on such a pin widens M4 into the
# narrow gap before the macro's own supply stripes, which its obstruction leaves open.
proc guard_pin_edges {master layer_name margin} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set margin [ord::microns_to_dbu $margin]
  foreach name [instances_of $master] {
    set inst [$block findInst $name]
    set edge {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {![llength $edge]} {
        set edge [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        continue
      }
      lassign $edge x0 y0 x1 y1
      set edge [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
    lassign $edge x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1
  }
  puts "$layer_name kept off the pin edges of [llength [instances_of $master]] $master"
}

# Keep the registers whose names fit a pattern inside a box, in microns
# The region is inclusive: other cells may share it, and the registers' logic follows them.
proc guide_registers {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells"
}

# Area of the standard cells in um2, with each scannable flop counted as its scan twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
      set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Replace every scannable flop by its scan twin, with SE on the scan enable
# ASAP7's scan flops have QN only, as do the flops that synthesis may use, so logic is unchanged.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $enable
    incr count
  }
  puts "scan flops swapped: $count"
  return $count
}

# Follow a clock pin back to the port that drives it, through gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

# Port that drives a net through buffers alone, or nothing if another cell stands between
proc buffered_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
      set next [[$driver findITerm A] getNet]
    }
    set net $next
  }
  return ""
}

# Make a clock buffer at x y in microns, driven by a net, and return the net that it drives
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Put a clock buffer in front of one input pin
proc delay_clock_pin {iterm name master x y} {
  set net [add_clock_buffer $name $master $x $y [$iterm getNet]]
  $iterm disconnect
  $iterm connect $net
  return $net
}

# Delay the lanes' taps by buffers in front of them until every lane pin is within the tolerance
# of the latest, then the register tap until the top's flops are clocked within its tolerance of
# the lanes' own flops, at the slow corner
proc balance_clock_taps {lanes lane_mean estimate} {
  global delay_buffer tap_tolerance register_tolerance register_tap
  set block [ord::get_db_block]
  set latest [tcl::mathfunc::max {*}[lmap lane $lanes { pin_arrival $lane/clk_core }]]
  foreach lane $lanes {
    set added 0
    set tap [$block findInst clock_tap_$lane]
    set location [lmap value [$tap getLocation] { ord::dbu_to_microns $value }]
    while {[pin_arrival $lane/clk_core] < $latest - $tap_tolerance && $added < 20} {
      delay_clock_pin [$tap findITerm A] [free_name clock_delay_$lane] $delay_buffer {*}$location
      incr added
      uplevel #0 $estimate
    }
    puts [format "%s: clock pin at %.1f ps after %d delay buffers, latest %.1f ps" \
      $lane [pin_arrival $lane/clk_core] $added $latest]
  }

  set register_pins {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    if {![get_property [get_property $pin instance] is_macro]} { lappend register_pins $pin }
  }
  set register_mean [mean_arrival $register_pins]
  set tap [$block findInst clock_tap_registers]
  set added 0
  while {$register_mean < $latest + $lane_mean - $register_tolerance && $added < 20} {
    delay_clock_pin [$tap findITerm A] [free_name clock_delay_registers] $delay_buffer {*}$register_tap
    incr added
    uplevel #0 $estimate
    set register_mean [mean_arrival $register_pins]
  }
  puts [format "top flops: mean arrival %.1f ps after %d delay buffers, lane flops about %.1f ps" \
    $register_mean $added [expr {$latest + $lane_mean}]]
}

# First name of the form PREFIX_N that no instance has
proc free_name {prefix} {
  set block [ord::get_db_block]
  for {set index 0} {[$block findInst ${prefix}_$index] ne "NULL"} {incr index} {}
  return ${prefix}_$index
}

# Take the SRAMs' clock pins off their nets before the tree is built
# The tree builder would give them a macro tree of its own, clocked well apart from the
# registers that they talk to, so they are hung on the register tree once it stands.
proc unhook_macro_clocks {} {
  global macro_masters macro_clock_pins
  set unhooked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
      set port [buffered_port [$iterm getNet]]
      if {$port eq ""} { error "[$inst getName]/[[$iterm getMTerm] getName] is not clocked straight from a port" }
      lappend unhooked [list $iterm $port]
      $iterm disconnect
    }
  }
  puts "macro clock pins taken off the tree: [llength $unhooked]"
  return $unhooked
}

# Hang each macro's unhooked clock pins on a buffer of its own beside a leaf buffer of their clock
# The new buffer takes the leaf buffer's input, so the macro is clocked at the registers' depth.
# A macro clock pin loads as much as twenty flops, which on the leaf net itself came late. The
# buffer stands at the macro pins, or with stand_at leaf at the leaf buffer, so that the wire out
# to the macro hangs on its own output. At the pins, three of them put 51 um of wire on one net
# of the top's tree and took its pins to 92 ps of slew at SS (run r24).
proc hang_macro_clocks {unhooked master {stand_at pin}} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set port [buffered_port $net]
    if {$port eq ""} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set box [$driver getBBox]
        dict set leaves [$net getName] [list [[$driver findITerm A] getNet] $port [$box xCenter] [$box yCenter]]
      }
    }
  }
  set groups {}
  foreach pair $unhooked {
    lassign $pair iterm port
    dict lappend groups "[[$iterm getInst] getName] $port" $iterm
  }
  set index 0
  dict for {key pins} $groups {
    lassign $key inst_name port
    set box [[lindex $pins 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set parent ""
    set nearest Inf
    dict for {name leaf} $leaves {
      lassign $leaf input leaf_port leaf_x leaf_y
      if {$leaf_port ne $port} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set parent $input
        set leaf_place [list $leaf_x $leaf_y]
      }
    }
    if {$parent eq ""} { error "no leaf of $port near $inst_name" }
    set place [expr {$stand_at eq "leaf" ? $leaf_place : [list $x $y]}]
    set net [add_clock_buffer macro_clock_buffer_$index $master \
      {*}[lmap value $place { ord::dbu_to_microns $value }] $parent]
    foreach iterm $pins { $iterm connect $net }
    puts [format "%s on macro_clock_buffer_%d, fed from %s, %.1f um away" $inst_name $index \
      [$parent getName] [ord::dbu_to_microns $nearest]]
    incr index
  }
}

# Worst slew at the input pins of a net, in ps, over the loaded corners
proc net_input_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Upsize the buffers of the clock trees whose nets reach any pin with more than the target slew
# Each pass takes every such driver one size up the list, and the next pass reads the result.
proc repair_clock_slew {target sizes estimate} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 3} {incr pass} {
    set resized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} continue
      set size [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} continue
      if {[net_input_slew $net] <= $target} continue
      replace_cell [$driver getName] [lindex $sizes [expr {$size + 1}]]
      incr resized
    }
    if {!$resized} break
    puts "clock slew: $resized tree buffers one size up, pass $pass"
    detailed_placement
    uplevel #0 $estimate
  }
  lassign [worst_clock_slew] worst net
  puts [format "clock slew: worst %.1f ps on %s, target %.1f ps" $worst $net $target]
  return $worst
}

# Worst slew at any pin of the clock trees, in ps, and the net that reaches it
proc worst_clock_slew {} {
  set worst 0.0
  set worst_net ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [net_input_slew $net]
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
  }
  return [list $worst $worst_net]
}

# Latest clock arrival at a pin over the loaded corners, in ps
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Mean of the latest clock arrivals at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# Earliest and latest clock arrival at the flops of a clock, in ps, at the slow and the fast corner
# Macros are left out. With the derates unset, the latest arrival over the corners is the slow
# corner's and the earliest is the fast corner's.
proc register_spread {clock} {
  set slow {}
  set fast {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || ![regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} continue
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

# Flop arrivals inside a hardened block after its clock pin, from its final figures: slow early
# and late, fast early and late
proc block_clock_figures {path} {
  set source [open $path]
  set text [read $source]
  close $source
  regexp {"ss_clock_ps": \[([-0-9.]+), ([-0-9.]+)} $text -> slow_early slow_late
  regexp {"ff_clock_ps": \[([-0-9.]+), ([-0-9.]+)} $text -> fast_early fast_late
  return [list $slow_early $slow_late $fast_early $fast_late]
}

# Flop arrivals of a clock over the top and the hardened blocks that it clocks through a pin
proc block_register_spread {clock blocks figures} {
  set spread [register_spread $clock]
  foreach name $blocks {
    set pin [get_pins $name/$clock]
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    lassign $spread slow_early slow_late fast_early fast_late
    lassign $figures inner_slow_early inner_slow_late inner_fast_early inner_fast_late
    set spread [list [expr {min($slow_early, $slow + $inner_slow_early)}] [expr {max($slow_late, $slow + $inner_slow_late)}] \
      [expr {min($fast_early, $fast + $inner_fast_early)}] [expr {max($fast_late, $fast + $inner_fast_late)}]]
  }
  return $spread
}

# Figures of a clock range: earliest, latest and their difference
proc spread_figure {early late} {
  return [format {[%.1f, %.1f, %.1f]} $early $late [expr {$late - $early}]]
}

# Net on a cell's output pin, made if the pin is open
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Scan flops, each a unit with the second stage that must follow it in a chain
# A synchronizer's first stage may feed only its second stage, so the chain goes
# straight from one to the other.
proc scan_units {first_stage} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set follower {}
  foreach inst $flops {
    if {![regexp $first_stage [$inst getName]]} continue
    set second [next_flop $inst]
    if {$second eq ""} { error "no second stage behind [$inst getName]" }
    dict set follower [$inst getName] $second
  }
  set seconds [dict values $follower]
  set units {}
  foreach inst $flops {
    if {$inst in $seconds} continue
    set name [$inst getName]
    if {[dict exists $follower $name]} {
      lappend units [list $inst [dict get $follower $name]]
    } else {
      lappend units [list $inst]
    }
  }
  puts "scan units: [llength $units] for [llength $flops] flops, [dict size $follower] synchronizer pairs"
  return $units
}

# The one flop whose D a flop's output reaches through at most two gates
# A synchronizer's reset is a gate in front of D, since no scan flop has a reset pin.
proc next_flop {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} continue
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "D" && $load ni $found} { lappend found $load }
        } elseif {![[$load getMaster] isBlock]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    if {[llength $found]} break
    set nets $next
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  return ""
}

# Order units into chains of equal length by location
# Each chain takes one slice across the slicing axis (x: upright stripes, y: flat bands) and
# runs out along one half of the slice and back along the other, so that it starts and ends
# at one edge: the north for upright stripes, the west for flat bands. Within a half the cells
# go in rows of the band width, alternating direction.
proc order_chains {units count band axis} {
  set placed {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [ord::dbu_to_microns [$box yCenter]]
    lappend placed [expr {$axis eq "x" ? [list $x $y $unit] : [list $y $x $unit]}]
  }
  set placed [lsort -real -index 0 $placed]
  set total [llength $placed]
  set directions [expr {$axis eq "x" ? {-1 1} : {1 -1}}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $slice] / 2}]
    set cells {}
    foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] direction $directions {
      set keyed {}
      foreach item $part {
        lassign $item across along unit
        set row [expr {int(floor($along / $band))}]
        lappend keyed [list [expr {$direction * $row}] [expr {$row % 2 ? -$across : $across}] $unit]
      }
      foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend cells {*}[lindex $item 2]
      }
    }
    lappend chains $cells
  }
  return $chains
}

# Link a chain's cells from a net and return the net of its last output
proc link_chain {net cells} {
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
  }
  return $net
}

# Drive an output port from a net, freeing it of the tie cell that synthesis left
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} { remove_dead_drivers $old }
}

# Move one input pin of a cell onto another net
proc move_pin {inst_name pin net} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} { remove_dead_drivers $old }
}

# Remove tie cells and buffers whose outputs no longer reach anything
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_drivers $input }
  }
}

# Standard cell utilization of the rows, in percent
proc stdcell_utilization {} {
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [expr {100.0 * $cells / $rows}]
}

# Fail on a supply pin left open or a piece of grid that reaches no supply pin
# M8 and M9 get the extraction rules' resistance, which the platform leaves out.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach net {VDD VSS} { check_power_grid -net $net }
  puts "supplies: every supply pin is connected, and the grid of VDD and VSS is whole"
}

# Write the figures of a stage for the run table, with the worst of each corner and any others given
proc report_stage {name {figures {}}} {
  global build loaded_corners
  set cells 0
  set macros 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr cells
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set die [[ord::get_db_block] getDieArea]
  set items [list \
    stage "\"$name\"" \
    wns_ps [format %.1f [worst_slack -max]] \
    tns_ps [format %.1f [total_negative_slack -max]] \
    hold_ps [format %.1f [worst_slack -min]] \
    cells $cells \
    slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]] \
    macros $macros \
    utilization_pct [format %.2f [stdcell_utilization]] \
    die_um [format {[%.3f, %.3f]} [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
    core_um [format {[%.3f, %.3f, %.3f, %.3f]} \
      [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
      [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]]
  if {[llength $loaded_corners] > 1} {
    foreach corner $loaded_corners {
      lappend items [string tolower $corner] [format {{"wns_ps": %.1f, "tns_ps": %.1f, "hold_ps": %.1f, "hold_tns_ps": %.1f}} \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
  }
  lappend items {*}$figures
  set lines {}
  foreach {key value} $items { lappend lines "  \"$key\": $value" }
  set file [open $build/$name.json w]
  puts $file "\{\n[join $lines ",\n"]\n\}"
  close $file
  puts "$name: [join [lmap {key value} $items { string cat $key " " $value }] {, }]"
}
