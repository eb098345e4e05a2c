# Port timing of a routed block or of its Liberty view

set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set view_corner $::env(VIEW_CORNER)
set view_source $::env(VIEW_SOURCE)
set block [expr {[info exists ::env(VIEW_BLOCK)] ? $::env(VIEW_BLOCK) : "igr_top"}]

# Copy the constraints that the view was written with, for timing against the clock edge
# A view has no register clock pin for port delays to count from, so the tree counts as unbuilt.
# Lines that name inner pins go, and the latency-free bounds of the crossings and reset inputs give
# way to plain delays, since a Liberty check always counts the clock's latency.
set source [open $views/$block.$view_corner.sdc]
set lines [split [read $source] "\n"]
close $source
set lines [lsearch -all -inline -not -regexp $lines {get_pins|set_max_delay -ignore_clock_latency}]

# Drop the lane's SRAM derates from the view's session
# The SRAMs are inside the view's arcs there, and the lane names them without -quiet.
if {$block eq "igr_lane" && $view_source eq "view"} {
  set lines [lsearch -all -inline -not -regexp $lines {get_lib_cells \*/fake}]
}
set check_sdc $views/check_$view_source.$view_corner.sdc
set copy [open $check_sdc w]
puts $copy [join $lines "\n"]

# Time the top's reset inputs against both clocks, as the view's arcs do
# The lane's constraints already give its reset input a delay against its one clock.
if {$block eq "igr_top"} {
  puts $copy "foreach clock {clk_core clk_host} { set_input_delay 0 -clock \$clock -add_delay \[get_ports {rst_core_n rst_host_n}\] }"
}
close $copy
set ::clock_tree_built 0

if {$view_source eq "routed"} {
  # Read the routed block, the top with its lanes, and sign-off's parasitics
  source flow/$block/setup.tcl
  set block_views {}
  load_libraries $view_corner
  if {$block eq "igr_top"} {
    read_lef $::env(VIEW_LANE)/igr_lane.lef
    read_liberty $::env(VIEW_LANE)/igr_lane_$view_corner.lib
  }
  read_def $::env(VIEW_DEF)
  read_sdc $check_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  # Read the view alone
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/$block.lef
  set library $views/${block}_$view_corner.lib
  read_liberty $library

  # Place the view once in a wrapper with a port for each of its pins
  set source [open $library]
  set text [read $source]
  close $source
  set widths {}
  set directions {}
  foreach {match name direction} [regexp -all -inline {pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
      dict set widths $base [expr {max($width, $bit + 1)}]
      set name $base
    }
    dict set directions $name $direction
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $views/${block}_wrapper_$view_corner.v
  set out [open $wrapper w]
  puts $out "module ${block}_wrapper ([join [dict keys $directions] {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $block u_$block (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${block}_wrapper
  puts "view: [dict size $directions] ports of $library"
  read_sdc $check_sdc
  set_propagated_clock [all_clocks]
}

# Measure every port
source scripts/port_slack.tcl
write_port_slack $views/${view_source}_$view_corner.tsv
