# Lane floorplan

source flow/igr_lane/setup.tcl

# Read the netlist
load_libraries $corner
read_verilog $build/synth.v
link_design $block
read_sdc $sdc_func
run_hook floorplan

# Report how full the frozen core starts, with the cells as they will be after the scan swap
set macro_area 0.0
foreach master $macro_masters {
  set cell [[ord::get_db] findMaster $master]
  set width [expr {[ord::dbu_to_microns [$cell getWidth]] + 2 * $macro_halo}]
  set height [expr {[ord::dbu_to_microns [$cell getHeight]] + 2 * $macro_halo}]
  set macro_area [expr {$macro_area + [llength [instances_of $master]] * $width * $height}]
}
set cell_area [scan_cell_area]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "cells %.0f um2, macros with halos %.0f um2, core %.2f um (%.1f%% of the free area), die %.2f um" \
  $cell_area $macro_area $core_side [expr {100.0 * $cell_area / ($core_side * $core_side - $macro_area)}] $die_side]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_wires

set west $core_margin
set south $core_margin
set east [expr {$die_side - $core_margin}]
set north [expr {$die_side - $core_margin}]

# Stack the FEC buffers on the south edge, pins facing east to the syndrome and Forney logic
set y $south
foreach name [instances_of fakeregfile_128x64] {
  set y [expr {[put_macro $name [expr {$west + $fec_buffer_inset}] $y MY] + 33.6}]
}

# Stack the capture macros in the north corners, pins facing the centre
# Words 0 and 1 of a line go to the west pair, words 2 and 3 to the east pair. The pair keeps a
# gap, since the router cannot reach the lowest pin of the upper macro when the two abut.
set capture [instances_of fakeram_256x64]
set y [expr {$north - 42.0}]
foreach name [lrange $capture 0 1] {
  set y [expr {[put_macro $name $west $y MY] - 42.0 - $capture_gap}]
}
set y [expr {$north - 42.0}]
foreach name [lrange $capture 2 3] {
  set y [expr {[put_macro $name [expr {$east - 16.72}] $y R0] - 42.0 - $capture_gap}]
}

# Cut the rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/igr_lane/pdn.tcl

# Place the clock pin in the middle of the north edge, where the top's tap reaches it
set middle [expr {$die_side / 2}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $middle $die_side] -force_to_die_boundary

# Place lane input on the south edge, east of the FEC buffers
set rx_pins [concat [port_names {rx_data[*]}] rx_valid]
set_io_pin_constraint -pin_names $rx_pins -region bottom:[expr {$west + 40}]-[expr {$west + 110}]
set_io_pin_constraint -pin_names $rx_pins -group -order

# Place the ring at the north ends, input west and output east
set ring_in [concat ring_in_valid [port_names {ring_in_data[*]}]]
set ring_out [concat ring_out_valid [port_names {ring_out_data[*]}]]
set_io_pin_constraint -pin_names $ring_in -region top:[expr {$west + 1}]-[expr {$west + 16}]
set_io_pin_constraint -pin_names $ring_in -group -order
set_io_pin_constraint -pin_names $ring_out -region top:[expr {$east - 16}]-[expr {$east - 1}]
set_io_pin_constraint -pin_names $ring_out -group -order

# Place the capture line north of centre, words 0 and 1 west of the clock and words 2 and 3 east
set cap_bits [port_names {cap_data[*]}]
set cap_west [lrange $cap_bits 0 127]
set cap_east [lrange $cap_bits 128 255]
set quarter [expr {$die_side / 4}]
set_io_pin_constraint -pin_names $cap_west -region top:[expr {$middle - $quarter}]-[expr {$middle - 10}]
set_io_pin_constraint -pin_names $cap_west -group -order
set_io_pin_constraint -pin_names $cap_east -region top:[expr {$middle + 10}]-[expr {$middle + $quarter}]
set_io_pin_constraint -pin_names $cap_east -group -order

# Place capture control, reset and scan beside the clock pin
set control [concat cap_valid cap_ready cap_first cap_last \
  [port_names {cap_watermark[*]}] \
  rst_core_n scan_en \
  [port_names {scan_in[*]}] \
  [port_names {scan_out[*]}]]
set_io_pin_constraint -pin_names $control -region top:[expr {$middle - 9}]-[expr {$middle + 9}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.096

# Swap the flops for their scan twins
# The swap makes new instances, so it comes before the regions that take registers in.
swap_scan_flops scan_en

# Keep the port registers of the ring and of the lane input beside their pins
# Their budgets leave the lane under 200 ps, which a register drawn toward its loads would
# spend on wire behind a small port buffer.
guide_registers ring_input [list $west [expr {$north - 20}] [expr {$west + 30}] $north] \
  {ring_in_data_port* ring_in_valid_port*}
guide_registers lane_input [list [expr {$west + 40}] $south [expr {$west + 110}] [expr {$south + 8.64}]] \
  {rx_data_port* rx_valid_port*}

save_stage floorplan
