# Synthesis at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set sdc $::env(SYNTH_SDC)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the three threshold flavours at SS, macros last
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar cells that scan cannot replace or the router reaches badly
# DFFHQx4 has Q only and no scan twin, the falling-edge flops and latches have none either,
# and scan flops are put in by the layout. Only the reset synchronizers keep DFFASRHQNx1.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DHL* DLL*
}

# Keep every register as written, with its own polarity
# The locator array's select copies (*_copy*) are equal registers on purpose.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Read the sources named by the design file
set files {}
set list [open $out/files.f]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
if {$::env(SYNTH_BLACKBOX) ne ""} {
  foreach box $::env(SYNTH_BLACKBOX) { read_rtl -blackbox $box }
}

# Build the named units once each as modules of their own, with the ports of the text
# The units that an ECO leaves alone then come out as in the base revision, cell for cell, when
# the ECO's run takes the times at their ports from the base run's borders file.
set keep [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : ""}]
if {$keep ne ""} { set_keep_hierarchy -ports {*}$keep }
set borders {}
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  set borders [list -borders $::env(SYNTH_BORDERS)]
}

read_rtl -top $top {*}$files
link_design

# Keep instantiated clock gates, also those that are always open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir /opt/signoff $sdc

# Keep the synthesis stages, which guide the equivalence proof
synthesize -effort medium -stages $out/stages {*}$borders
report_results
report_borders > $out/synth.borders.txt
report_cell_usage -flat > $out/synth.cells.txt
report_checks -path_count 20 > $out/synth.timing.txt

# Write one flat module, with each kept unit's cells named under its instance path
write_netlist -flat -paths $out/synth.v
