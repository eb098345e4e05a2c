# Flat timing of the block

set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
puts "flat session: corner $corner, mode $mode, clocks $::env(STA_CLOCKS)"

# Read the kit's views of this corner, without the lane's timing model
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x256}
set block_views {}
source flow/lib.tcl
load_libraries $corner

# Link the top with the four lanes as netlists
# The hierarchy is kept, since read_spef -path annotates a lane through its instance.
set top_out $::env(STA_TOP_OUT)
set lane_out $::env(STA_LANE_OUT)
read_verilog $top_out/layout/final.v
read_verilog $lane_out/layout/final.v
link_design -hier igr_top

# Annotate each level's parasitics
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
read_spef $top_out/parasitics/$corner.spef
foreach lane $lanes {
  read_spef -path $lane $lane_out/parasitics/$corner.spef
}
report_parasitic_annotation

# Read the top's constraints for the mode
# With the trees built, the port budgets count from the flat mean arrival, as at sign-off.
set propagated [expr {$::env(STA_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc constraints/igr_top.$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Write the figures
set run $::env(STA_RUN)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set figures [open $run/figures.tsv w]
puts $figures "corner\tmode\tclocks\tsetup_wns\tsetup_tns\thold_wns\thold_tns"
puts $figures [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" \
  $corner $mode $::env(STA_CLOCKS) $setup_wns $setup_tns $hold_wns $hold_tns]
close $figures
puts [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $corner $mode $setup_wns $setup_tns $hold_wns]

# Report the worst paths of each group
report_checks -path_delay max -group_path_count 5 -digits 1 > $run/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $run/hold.txt
report_checks -path_delay max -format json > $run/setup.json
report_checks -path_delay min -format json > $run/hold.json

# Measure the clock trees in the same session
if {$propagated} {
  source scripts/clock_tree.tcl
}
