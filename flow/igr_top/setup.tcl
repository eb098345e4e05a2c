# Top level settings

set block igr_top
set build build/igr_top
set corner SS
set sdc_func constraints/igr_top.func.sdc
set macro_masters {fakeregfile_128x64 fakeram7_256x256}
set block_views {igr_lane}
source flow/lib.tcl

# Floorplan
set lane_count 4
set lane_south 5.0
set lane_channel 12.0
set side_margin 5.0
set strip_height 92.0
set core_margin 1.08
set macro_halo 2.16
set lane_halo 2.16
set fifo_gap 14.0
set table_gap 20.0
set trigger_width 40.0
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 8
set host_chain 8
set scan_band 5.4
set sync_first_stage {\.first(\\?\[[0-9]+\\?\])?($|\$)}

# Placement
set place_density 0.60
