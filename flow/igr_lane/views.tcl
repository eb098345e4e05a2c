# Lane views for the top

source flow/igr_lane/setup.tcl
set view_corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Read the placed lane at one corner alone
load_libraries $view_corner
read_db $build/place.odb
set_wires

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
read_sdc $view_sdc
estimate_parasitics -placement

write_timing_model -library_name ${block}_$view_corner $views/${block}_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
