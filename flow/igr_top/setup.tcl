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
set fifo_gap 13.24
set strap_pitch 5.4
set fifo_strap_x 1.572
set fifo_strap_inset 1.7
set table_gap 20.0
set trigger_width 40.0
set tap_distance 25
set row_min_width 5.0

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

# Placement, with slew and load margins kept for sign-off's own extraction
set slew_margin 15
set cap_margin 15
set place_density 0.60

# Let placement repair spend area for speed, as the top's rows are little more than a tenth full
set area_per_period 20

# Clock trunk and trees
set macro_clock_pins {clk wclk rclk}
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_width *3
set trunk_spacing *2
set trunk_layers M6-M7
set tap_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set trunk_row 172.0
set trunk_span 110.0
set tap_row 168.5
set register_tap {345.0 175.0}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Clock-path slew target of the tree buffers on estimated wires, the constraints' 85 ps less the slew margin
set clock_slew_target [expr {85.0 * (100 - $slew_margin) / 100}]
set clock_slew_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tap_tolerance 12.0
set register_tolerance 30.0

# Repair after the trees, at the slow and the fast corner
set repair_corners {SS FF}
set repair_dont_use {*_ASAP7_75t_SL}
set setup_margin 5
set hold_margin 15
set routed_hold_margin 10

# Routed hold repair into the lanes asks for more, through the hold uncertainty at their clock pins
# At FF, sign-off's extraction brings the lanes' clock pins about 11 ps later against the top's
# registers than the flow's extraction does, and flat timing reads the lanes' input registers 4 ps
# tighter than their Liberty views (run r14). The value stands in for the constraints' 8 ps during
# that repair alone, and is taken off after it.
set lane_hold_uncertainty 23

# Routing, with room kept on the lower layers for the cells' pins
set route_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
