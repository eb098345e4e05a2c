# Top views for chip integration

source flow/igr_top/setup.tcl
set view_corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set lane_views $::env(VIEW_LANE)
file mkdir $views

# Read the routed top at one corner alone, with the lanes of its revision
set block_views {}
load_libraries $view_corner
read_lef $lane_views/igr_lane.lef
read_liberty $lane_views/igr_lane_$view_corner.lib
read_def $::env(VIEW_DEF)
set_wires

# Time the ports without the drivers of the top's own constraints
# The model would add the clock driver's delay to every arc, and chip integration drives these pins itself.
set source [open $sdc_func]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -glob [split $text "\n"] {set_driving_cell *}]
set view_sdc $views/$block.$view_corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Read sign-off's parasitics after the constraints, so that their port loads are timed
read_spef $::env(VIEW_SPEF)

# Read the hooks of the views
# They sit apart from the shared hook file, so that adding one leaves the layout stages' inputs unchanged.
source [file join [file dirname $::env(LAYOUT_HOOKS)] view_hooks.tcl]

# Time each input of a gate on its own, as the routed top is timed
# Two inputs of one gate that follow one port would else count as switching together, which asks
# more hold of hout_ready than the routed top needs.
tool_step timing_model
write_timing_model -library_name ${block}_$view_corner $views/${block}_$view_corner.lib

# Write the abstract and the netlist once
if {$view_corner eq "SS"} {
  set abstract_lef $views/$block.lef
  run_hook abstract
  write_verilog $views/$block.v
}
