# Top level, functional mode

# Core clock
set core_period 689.6
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Host link clock
set host_period 833.3
create_clock -name clk_host -period $host_period [get_ports clk_host]
set_clock_uncertainty -setup 25 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks clk_host]

# Clock tree edges, at every pin of both trees
set_max_transition -clock_path 85 [all_clocks]

# Hold scan and test inputs at their functional values
# Scan shift and the reset bypass are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Lane inputs from the adjacent PHY
set lane_input [get_ports {rx_data[*] rx_valid[*]}]
set_input_delay {*}$core_outside -max 275 $lane_input
set_input_delay {*}$core_outside -min 0 $lane_input

# Trigger to and from the other direction's instance
set_input_delay {*}$core_outside -max 380 [get_ports trig_in]
set_input_delay {*}$core_outside -min 0 [get_ports trig_in]
set_output_delay {*}$core_outside -max 380 [get_ports trig_out]
set_output_delay {*}$core_outside -min 0 [get_ports trig_out]

# Host link, both channels
set host_inputs [get_ports {hin_data[*] hin_valid hout_ready}]
set_input_delay {*}$host_outside -max 375 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set host_outputs [get_ports {hin_ready hout_data[*] hout_valid}]
set_output_delay {*}$host_outside -max 375 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Scan ports, core chains 0 to 7 and the host chain 8
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$host_outside -max [expr {0.5 * $host_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$host_outside -max [expr {0.5 * $host_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[8]}]

# Leave the scan outputs untimed in functional mode
# They carry the last flop of each chain, which the tester reads only while shifting.
set_false_path -to [get_ports {scan_out[*]}]

# Leave the chain hops into the lanes untimed for setup in functional mode
# Each core chain enters u_lane0 from its scan_in port and runs on from lane to lane, and a lane's
# first scan flop ignores its SI pin while scan_en is low. The lane's own constraints leave scan_in
# untimed the same way.
set_false_path -setup -through [get_pins {u_lane*/scan_in[*]}]

# Bound the crossings between the core and host clocks to one core period
# The clocks are asynchronous: Gray pointers and held FIFO words cross through synchronizers,
# so only the wire skew between bits counts, and hold has no meaning across them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# Bound the asynchronous reset inputs to their synchronizers
# Both resets clear their synchronizers asynchronously and are released through a synchronizer in each
# domain. The other domain's logic sees the assertion only at its own clock edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
