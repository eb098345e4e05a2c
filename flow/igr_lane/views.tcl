# Lane views for the top

source flow/igr_lane/setup.tcl
if {[info exists ::env(VIEW_BUILD)]} { set build $::env(VIEW_BUILD) }
set view_corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Read the routed lane at one corner alone
load_libraries $view_corner
read_db $build/final.odb
set_wires
tool_step extraction_rules
tool_step extract

# Time the ports without the drivers of the lane's own constraints
# The model would add the clock driver's delay to every arc, and the top drives these pins itself.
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

write_timing_model -library_name ${block}_$view_corner $views/${block}_$view_corner.lib

# Write the abstract, closed inside and drawn as routed along the edge, where the top reaches the pins
if {$view_corner eq "SS"} {
  set abstract_lef $views/$block.lef
  run_hook abstract
}
