# Parasitics of one level from the flow's database

source flow/$::env(STA_LEVEL)/setup.tcl
set stage $::env(STA_STAGE)

# Open the stage with its own constraints
open_stage $stage $sdc_func

# Write the netlist from the same reading of the database as the parasitics
set out $::env(STA_OUT)
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v

# Extract a routed stage
if {$stage in {route final}} {
  tool_step extraction_rules
  extract_parasitics
  write_spef $out/parasitics/layout.spef
}

# Estimate a placed stage, with the clocks propagated
# With ideal clocks the estimate leaves every clock net out of the SPEF. Nets that case analysis
# holds constant, such as the scan enable tree, stay out of it, which is harmless as both modes hold them.
if {$stage ni {route final}} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $out/parasitics/layout.spef
}

# Copy the parasitics for each corner
# The kit has one set of wire values, so the same file serves every corner.
foreach name $::env(STA_CORNERS) {
  file copy -force $out/parasitics/layout.spef $out/parasitics/$name.spef
}
file delete $out/parasitics/layout.spef
puts "wrote the netlist and parasitics of $block at $stage into $out"
