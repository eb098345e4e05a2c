# Clock tree arrivals and slews

set clock_file [open $run/clock.tsv w]
puts $clock_file "kind\tclock\tpartition\tpin\tcell\tearly\tlate\tslew\trole"

# Name the partition that holds a pin, or the top
proc partition_of {name} {
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    return $lane
  }
  return top
}

# Find the SRAMs, whose clock pins are sinks too
set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_macro]} {
    lappend macros $cell
  }
}

# Record each clock's sinks, leaving out the clock gates
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_clock_gate]} {
      lappend sinks $pin
    }
  }
  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && $clock_name in [lmap found [get_property $pin clocks] { get_name $found }]} {
        lappend sinks $pin
      }
    }
  }
  foreach source [get_property $clock sources] {
    puts $clock_file [join [list root $clock_name top [get_full_name $source] port \
      [get_property $source arrival_min_rise] [get_property $source arrival_max_rise] \
      [get_property $source slew_max]] "\t"]
  }
  foreach pin $sinks {
    set name [get_full_name $pin]
    puts $clock_file [join [list sink $clock_name [partition_of $name] $name \
      [get_property [get_property $pin instance] ref_name] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_max]] "\t"]
  }
  puts "clock $clock_name: [llength $sinks] sinks"
}

# Record the clock pin of each lane
# The timer gives a hierarchical pin its driver's arrival, so the few ps of wire up to the pin
# count into the lane's insertion.
foreach lane $lanes {
  set pin [get_pins $lane/clk_core]
  puts $clock_file [join [list port clk_core $lane [get_full_name $pin] igr_lane \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max]] "\t"]
}

# Name a clock tree pin's role: a register or SRAM clock pin, or the input or output of a
# buffer, inverter, clock gate or other logic such as a mux
proc tree_role {pin} {
  if {[get_property $pin is_register_clock]} {
    return sink
  }
  set inst [get_property $pin instance]
  if {[get_property $inst is_clock_gate]} {
    return gate
  }
  set cell [get_property $inst liberty_cell]
  if {$cell eq ""} {
    return logic
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }

  # Count an SRAM's write clock as a sink too, though the timer checks it as no register clock
  if {[get_property $pin is_clock]} {
    return sink
  }
  return logic
}

# Record the slew at every pin that a clock reaches, and at the clock ports
set tree_pins 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $clock_file [join [list tree [get_name $clock] top [get_full_name $source] port {} {} \
      [get_property $source slew_max] port] "\t"]
    incr tree_pins
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  set clock_names [lmap found [get_property $pin clocks] { get_name $found }]
  if {![llength $clock_names]} continue
  set name [get_full_name $pin]
  puts $clock_file [join [list tree [join $clock_names ,] [partition_of $name] $name \
    [get_property [get_property $pin instance] ref_name] {} {} [get_property $pin slew_max] \
    [tree_role $pin]] "\t"]
  incr tree_pins
}
puts "clock trees: $tree_pins pins"
close $clock_file
