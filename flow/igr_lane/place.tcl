# Lane placement

source flow/igr_lane/setup.tcl
open_stage floorplan $sdc_func
set_dont_use $dont_use_cells
run_hook place

# Spread the cells once to learn where the flops lie
global_placement -density $place_density

# Stitch eight chains in upright stripes, each from scan_in[i] down and back to scan_out[i]
set block [ord::get_db_block]
set chains [order_chains [scan_units $sync_first_stage] $scan_chains $scan_band x]
for {set index 0} {$index < $scan_chains} {incr index} {
  set first [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain [lindex $chains $index]
  drive_port "scan_out\[$index\]" [link_chain $first $chain]
  puts "scan chain $index: [llength $chain] flops"
}

# Place again for timing, with the chains in
global_placement -timing_driven -density $place_density

# Buffer the ports and repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_limits

# Legalize, repair setup with placement wires, and legalize the repairs
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
check_supplies

# Report timing at the slow corner with placement wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/place.hold.txt
report_limits $build/place.electrical.txt
check_setup -verbose > $build/place.check_setup.txt
report_stage place
save_stage place
