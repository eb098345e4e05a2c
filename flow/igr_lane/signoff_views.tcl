# Lane timing views from sign-off's parasitics, for the top's sign-off and for chip integration
#
# The flow's views (views.tcl) come from the flow's own extraction and serve the top's layout
# stages. Sign-off's extraction gives the lane's nets less capacitance (run r22), so those views
# leave up to 6.6 ps of port slack at the slow corner that the routed lane does not have. These
# views time the same routed lane on the parasitics of the lane's sign-off run, one corner a
# session, and the top's sign-off and hand-off read them.

source flow/igr_lane/setup.tcl
if {[info exists ::env(VIEW_BUILD)]} { set build $::env(VIEW_BUILD) }
set view_corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set spef $::env(VIEW_SPEF)
file mkdir $views
if {![file exists $spef]} { error "no sign-off parasitics at $spef: run the lane's sign-off first" }

# Read the routed lane at one corner alone
load_libraries $view_corner
read_db $build/final.odb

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

# Read sign-off's parasitics after the constraints, so that their port loads are timed
read_spef $spef

write_timing_model -library_name ${block}_$view_corner $views/${block}_$view_corner.lib
