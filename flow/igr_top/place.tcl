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

# Cut the top's core flops into one flat band per chain, with equal flop counts
set placed {}
set flops 0
foreach unit $core_units {
  set box [[lindex $unit 0] getBBox]
  lappend placed [list [ord::dbu_to_microns [$box yCenter]] [ord::dbu_to_microns [$box xCenter]] $unit]
  incr flops [llength $unit]
}
set bands [lrepeat $scan_chains {}]
set count 0
foreach item [lsort -real -index 0 $placed] {
  set index [expr {$count * $scan_chains / $flops}]
  lset bands $index [concat [lindex $bands $index] [list $item]]
  incr count [llength [lindex $item 2]]
}

# Stitch core chain i as the RTL joins the lanes, from port scan_in[i] through u_lane0 to u_lane3,
# then through band i from lane 3's scan_out pin back west to port scan_out[i]
# Each band is walked east to west in columns of the band width, up and down in turn, so the chain
# leaves the lanes at the east end and reaches its port at the west end of the north edge.
set block [ord::get_db_block]
set lanes [instances_of igr_lane]
for {set index 0} {$index < $scan_chains} {incr index} {
  set keyed {}
  foreach item [lindex $bands $index] {
    lassign $item y x unit
    set column [expr {int(floor($x / $scan_band))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  set chain {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {
    lappend chain {*}[lindex $item 2]
  }
  set last [[$block findInst [lindex $lanes end]] findITerm "scan_out\[$index\]"]
  drive_port "scan_out\[$index\]" [link_chain [output_net $last] $chain]
  puts "scan chain $index: [llength $lanes] lanes, then [llength $chain] top flops"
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
