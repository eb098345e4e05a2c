# Top placement

source flow/igr_top/setup.tcl
open_stage floorplan $sdc_func
set_dont_use $dont_use_cells
run_hook place

# Spread the cells once to learn where the flops lie
global_placement -density $place_density

# Sort the scan flops by clock
set core_units {}
set host_units {}
foreach unit [scan_units $sync_first_stage] {
  set clock [clock_port [lindex $unit 0]]
  switch -- $clock {
    clk_core { lappend core_units $unit }
    clk_host { lappend host_units $unit }
    default { error "scan flop [[lindex $unit 0] getName] has no clock port" }
  }
}

# Stitch core chain i through a flat band of the top's own flops, out east and back west, then
# into chain i of the lanes, whose chains are joined west to east in the netlist already
set block [ord::get_db_block]
set lanes [instances_of igr_lane]
set chains [order_chains $core_units $scan_chains $scan_band y]
for {set index 0} {$index < $scan_chains} {incr index} {
  set first [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain [lindex $chains $index]
  move_pin [lindex $lanes 0] "scan_in\[$index\]" [link_chain $first $chain]
  set last [[$block findInst [lindex $lanes end]] findITerm "scan_out\[$index\]"]
  drive_port "scan_out\[$index\]" [output_net $last]
  puts "scan chain $index: [llength $chain] top flops, then [llength $lanes] lanes"
}

# Stitch the host clock's flops into their own chain
set first [[$block findBTerm "scan_in\[$host_chain\]"] getNet]
set chain [lindex [order_chains $host_units 1 $scan_band y] 0]
drive_port "scan_out\[$host_chain\]" [link_chain $first $chain]
puts "scan chain $host_chain: [llength $chain] host flops"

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
