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
# The port budgets count from a reference register that at_mean_arrival picks as the one nearest the
# mean clock arrival. Sign-off's session of the top picks it among the top's own registers, the lanes
# being timing views there; evaluated here, it would pick among the lanes' 63,000 registers too, a
# reference 3.6 ps earlier at FF in r19, and the flat session would then time other budgets than
# those signed off. So with STA_REFERENCE naming a sign-off run's timing folder, each call is replaced
# by the register that the run's effective constraints of this mode and corner name for that clock.
# STA_REFERENCE=flat keeps the call, for the placed databases, which no sign-off run has timed.
set propagated [expr {$::env(STA_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
set reference $::env(STA_REFERENCE)
set run $::env(STA_RUN)
if {$reference eq "flat"} {
  read_sdc constraints/igr_top.$mode.sdc
} else {
  set effective $reference/$mode/$corner/effective.sdc
  if {![file exists $effective]} {
    error "flat session: $effective is missing, so the sign-off reference registers are unknown"
  }
  set source [open $effective]
  set effective_text [read $source]
  close $source
  set source [open constraints/igr_top.$mode.sdc]
  set sdc_text [read $source]
  close $source
  foreach clock {clk_core clk_host} {
    set pattern "-clock \\\[get_clocks \\{$clock\\}\\\] -m(?:ax|in) -add_delay -reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline -- $pattern $effective_text] {set pin}]]
    if {[llength $pins] != 1} {
      error "flat session: $effective names [llength $pins] reference registers of $clock, not one"
    }
    set call "\[at_mean_arrival $clock\]"
    set count [regsub -all -- [string map {[ \\[ ] \\]} $call] $sdc_text \
      "\[list -clock $clock -reference_pin \[get_pins {[lindex $pins 0]}\]\]" sdc_text]
    if {$count != 1} {
      error "flat session: constraints/igr_top.$mode.sdc calls at_mean_arrival $clock $count times, not once"
    }
    puts "flat session: $clock budgets count from [lindex $pins 0], as in $effective"
  }
  set derived $run/igr_top.$mode.sdc
  set sink [open $derived w]
  puts -nonewline $sink $sdc_text
  close $sink
  read_sdc $derived
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Write the figures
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
