# Lane partition settings

set block igr_lane
set build build/igr_lane
set corner SS
set sdc_func constraints/igr_lane.func.sdc
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set block_views {}
source flow/lib.tcl

# Floorplan
# The core was sized at RTL freeze from 62% utilization and is held there, so that the
# partition's outline does not move with later netlists.
set core_side 158.76
set core_margin 1.08
set macro_halo 2.16
set fec_buffer_inset 25.0
set capture_gap 1.08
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

# Placement, with slew and load margins kept for sign-off's own extraction
set slew_margin 15
set cap_margin 15
set place_density 0.72

# Clock tree
set macro_clock_pins {clk wclk rclk}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Repair after the tree, at the slow and the fast corner
# Repairs add no SLVT cells, so that the Vt mix stays near what synthesis chose.
set repair_corners {SS FF}
set repair_dont_use {*_ASAP7_75t_SL}
set setup_margin 5
set hold_margin 15
set routed_hold_margin 10

# Routing, with room kept on the lower layers for the cells' pins
set route_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.2}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
