# Top floorplan

source flow/igr_top/setup.tcl

# Read the netlist
load_libraries $corner
read_verilog $build/synth.v
link_design $block
read_sdc $sdc_func
run_hook floorplan

# Size the die from the lane row and the north strip
# Four lanes in a row with their channels, a margin at each side, and the strip above the
# channel over the lanes.
set lane [[ord::get_db] findMaster igr_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set step 1.08
set die_width [expr {$step * ceil((2 * $side_margin + $lane_count * $lane_width + ($lane_count - 1) * $lane_channel) / $step)}]
set die_height [expr {$step * ceil(($lane_south + $lane_height + $lane_channel + $strip_height) / $step)}]
puts [format "lane %.2f x %.2f um, die %.2f x %.2f um" $lane_width $lane_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_wires

set middle [expr {$die_width / 2}]
set north [expr {$die_height - $core_margin}]
set strip_south [expr {$lane_south + $lane_height + $lane_channel}]

# Place the lanes west to east along the south edge
# Each lane's corner goes on the M5 track pitch, so that its pins lie on the top's tracks.
set track 0.048
set x [expr {floor($side_margin / $track) * $track}]
set lane_pitch [expr {floor(($lane_width + $lane_channel) / $track) * $track}]
foreach name [instances_of igr_lane] {
  put_macro $name $x $lane_south R0
  set x [expr {$x + $lane_pitch}]
}

# Place the host FIFO macros in a row at the north edge centre, pins facing west
# Each stands at the same place against the M5 supply straps, whose first VDD strap is centred
# at fifo_strap_x, so that two pairs cross it well inside its edges. A file crossed by one pair
# dropped 2.2% (r06).
set fifo [instances_of fakeregfile_128x64]
set fifo_pitch [expr {8.36 + $fifo_gap}]
set fifo_width [expr {([llength $fifo] - 1) * $fifo_pitch + 8.36}]
set x [expr {$middle - $fifo_width / 2 + $fifo_strap_inset - $fifo_strap_x}]
set x [expr {$fifo_strap_x - $fifo_strap_inset + $strap_pitch * round($x / $strap_pitch)}]
foreach name $fifo {
  put_macro $name $x [expr {$north - 33.6}] R0
  set x [expr {$x + $fifo_pitch}]
}

# Place the exchange tables on both sides of the FIFO row, pins facing the tagger between them
set table [instances_of fakeram7_256x256]
set y [expr {$strip_south + ($strip_height - 84.0) / 2}]
put_macro [lindex $table 0] [expr {$middle - $fifo_width / 2 - $table_gap - 33.25}] $y MY
put_macro [lindex $table 1] [expr {$middle + $fifo_width / 2 + $table_gap}] $y R0

# Cut the rows around the macros and place taps
# The 7.6 um rows in the channels between lanes are kept, with a tap at each end. Without them
# the lanes leave a band of the core with no row at all, and the sign-off placement check stops
# with a range error on any region's cells above that band (run r11). The rows of 1.7 and 2.3 um at
# the side margins are still dropped.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $lane_halo -halo_width_y $lane_halo -row_min_width $row_min_width

source flow/igr_top/pdn.tcl

# Check that two M5 straps of each supply cross every host FIFO macro
set block [ord::get_db_block]
foreach name $fifo {
  set box [[$block findInst $name] getBBox]
  foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} { continue }
        if {[$shape xMin] > [$box xMin] && [$shape xMax] < [$box xMax] &&
            [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
          lappend centres [expr {[$shape xMin] + [$shape xMax]}]
        }
      }
    }
    set found [llength [lsort -unique $centres]]
    if {$found < 2} { error "$name: $found $net_name straps on M5 cross it, 2 needed" }
  }
}
puts "supply straps: two or more of each net on M5 across every host FIFO macro"

# Place each lane input pin on the south edge straight below the lane's own pin
set block [ord::get_db_block]
foreach name [instances_of igr_lane] {
  set lane_index [string index $name end]
  set inst [$block findInst $name]
  for {set bit 0} {$bit < 41} {incr bit} {
    if {$bit < 40} {
      set lane_pin "rx_data\[$bit\]"
      set top_pin "rx_data\[[expr {40 * $lane_index + $bit}]\]"
    } else {
      set lane_pin rx_valid
      set top_pin "rx_valid\[$lane_index\]"
    }
    set box [[$inst findITerm $lane_pin] getBBox]
    place_pin -pin_name $top_pin -layer $pin_layer_vertical \
      -location [list [ord::dbu_to_microns [$box xCenter]] 0] -force_to_die_boundary
  }
}

# Place the core clock and reset at the south-west corner, by the PHY's clock divider
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list 2.0 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_vertical -location [list 3.0 0] -force_to_die_boundary

# Place the host link over the FIFO row, with its clock and reset in the middle
set host_in [concat hin_valid [port_names {hin_data[*]}]]
set host_out [concat hout_valid [port_names {hout_data[*]}]]
set_io_pin_constraint -pin_names [concat $host_in hin_ready] -region top:[expr {$middle - 90}]-[expr {$middle - 4}]
set_io_pin_constraint -pin_names $host_in -group -order
set_io_pin_constraint -pin_names [concat $host_out hout_ready] -region top:[expr {$middle + 4}]-[expr {$middle + 90}]
set_io_pin_constraint -pin_names $host_out -group -order
set_io_pin_constraint -pin_names {clk_host rst_host_n} -region top:[expr {$middle - 3}]-[expr {$middle + 3}]

# Place scan and test at the west end of the north edge
set scan [concat scan_en test_mode [port_names {scan_in[*]}] [port_names {scan_out[*]}]]
set_io_pin_constraint -pin_names $scan -region top:[expr {$side_margin}]-[expr {$side_margin + 30}]

# Place the trigger on the east edge, beside the strip's trigger logic
set_io_pin_constraint -pin_names {trig_in trig_out} -region right:[expr {$strip_south + 30}]-[expr {$strip_south + 60}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.096

# Swap the flops for their scan twins
# The swap makes new instances, so it comes before the region that takes registers in.
swap_scan_flops scan_en

# Keep the trigger sequencer and the trigger's port registers at the east end, beside their pins
set east [expr {$die_width - $core_margin}]
guide_registers trigger [list [expr {$east - $trigger_width}] $strip_south $east $north] \
  {u_record.u_trigger.* u_record.u_merge.trig_pin_q* u_record.u_merge.trig_prev_q*}

# Keep each lane's reset pipeline register in the channel beside the lane's reset pin
# The lane leaves the top 150 ps of the period on this path. The name's brackets are escaped.
foreach name [instances_of igr_lane] {
  set index [string index $name end]
  set pin [[[$block findInst $name] findITerm rst_core_n] getBBox]
  set x [ord::dbu_to_microns [$pin xCenter]]
  set y [ord::dbu_to_microns [$pin yMax]]
  guide_registers reset_$name [list [expr {$x - 8}] [expr {$y + 2.5}] [expr {$x + 8}] [expr {$y + 11}]] \
    [list [format {lane_rst_n?\[%s?\]*} $index]]
}

save_stage floorplan
