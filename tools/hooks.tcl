# Layout tool settings

# Keep a buffer at every port, as sign-off asks for one at each port that switches
proc hook_place {} {
  global area_per_period
  set_opt_config -keep_port_buffers 1
  if {[info exists area_per_period]} {
    set_opt_config -area_per_period $area_per_period
  }
}
proc hook_clock {} {
  set_opt_config -keep_port_buffers 1
}
proc hook_route {} {
  set_opt_config -keep_port_buffers 1
}

# Even out the register tree once the macros hang on it
proc hook_clock_tree {} {
  repair_clock_tree -no_timing -judge_by skew -max_skew 30
}

# Repair on extracted wires, routing each round, with a hold margin for sign-off's own extraction
proc hook_routed {} {
  global setup_margin routed_hold_margin build
  repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -route_args [list -output_drc $build/route.drc.rpt]
}

# Count opens, dead ends and loops in the routed metal
proc hook_wiring {} {
  return [check_wiring]
}

# Keep the top's clock trunk on the upper layers
proc hook_clock_trunk {} {
  global trunk_nets trunk_layers
  foreach net $trunk_nets { set_net_routing -layers $trunk_layers [$net getName] }
}

# Keep the partition's routed shapes within 1 um of its edge in its abstract, and close the rest
proc hook_abstract {} {
  global abstract_lef
  write_abstract_lef -edge_detail 1.0 $abstract_lef
}

# Read the kit's extraction rules
proc hook_extraction_rules {} {
  global platform
  set_extraction_rules_file $platform/rcx_patterns.rules
}

# Extract the routed wires for timing
proc hook_extract {} {
  extract_parasitics -for_timing
}

# Build the clock tree within the block's skew limit
proc hook_tree_synthesis {args} {
  global clock_max_skew
  clock_tree_synthesis {*}$args -max_skew $clock_max_skew
}

# Open the incremental session before the ECO edits
proc hook_eco_open {} {
  follow_edits
}

# Place, route and extract the ECO edits, and return the router's figures
proc hook_eco_route {} {
  global build
  return [follow_edits -detailed -route_args [list -output_drc $build/route.drc.rpt]]
}
