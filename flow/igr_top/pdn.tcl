# Top power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the strip's cells, and M7 to M9 straps over the whole block
# The lower straps have the lane's pitch, since the host FIFO's register files, 8.36 um wide,
# drew 10 mA each through a single M5 strap at twice it (10% drop in r06). The upper straps
# are twice as dense as at first, where the lanes' 113 mA each dropped 4.7% on the way in.
# Vias between M6 and M7 and between M8 and M9 are spread to the deck's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# Keep the M7 straps 2.8 um or more from the ends of the lanes' M6 supply pins. A strap that
# covered a pin end by 24 nm got a via array that broke the V6 cut spacing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 8.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the lanes' M6 supply pins to the M7 straps over them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells igr_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the SRAMs' M4 supply pins to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x256} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
