# Top level, scan shift

# Shift clocks
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_host -period $shift_period [get_ports clk_host]
set_clock_uncertainty -setup 21 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks clk_host]

# Clock tree edges, at every pin of both trees
set_max_transition -clock_path 85 [all_clocks]

# Hold the scan enable and test mode on for shifting
# Shift mode times only the chains, with the resets held released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {hin_ready hout_data[*] hout_valid scan_out[*]}]
set_load 15 [get_ports trig_out]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, as their views are typical only
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */$sram]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]

# Ports of the core clock, scan chains 0 to 7 among them
set core_inputs [get_ports {rx_data[*] rx_valid[*] trig_in scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $shift_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {trig_out scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports of the host clock, scan chain 8 among them
set host_inputs [get_ports {hin_data[*] hin_valid hout_ready scan_in[8]}]
set_input_delay {*}$host_outside -max [expr {0.5 * $shift_period}] $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set host_outputs [get_ports {hin_ready hout_data[*] hout_valid scan_out[8]}]
set_output_delay {*}$host_outside -max [expr {0.5 * $shift_period}] $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Bound the paths between the core and host clocks to one core period
# Each domain shifts on chains of its own and the tester pulses the two clocks apart, so the
# functional crossings keep the same bound as in functional mode and no hold check.
set_max_delay -ignore_clock_latency 689.6 -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_max_delay -ignore_clock_latency 689.6 -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# Bound the asynchronous reset inputs to their synchronizers
# Test mode holds the synchronized resets released, but the raw resets still reach the synchronizers.
set_max_delay -ignore_clock_latency 689.6 -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
