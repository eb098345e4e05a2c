# Lane partition settings

set block igr_lane
set build build/igr_lane
set corner SS
set sdc_func constraints/igr_lane.func.sdc
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set block_views {}
source flow/lib.tcl

# Floorplan
set core_utilization 0.62
set core_margin 1.08
set macro_halo 2.16
set fec_buffer_inset 25.0
set tap_distance 25

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 8
set scan_band 5.4
set sync_first_stage {\.first(\\?\[[0-9]+\\?\])?($|\$)}

# Placement
set place_density 0.72
