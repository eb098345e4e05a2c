# Lane partition, scan shift

# Shift clock
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock tree edges, the same limit as at the top
set_max_transition -clock_path 85 [all_clocks]

# Hold the scan enable on for shifting
# Shift mode times only the chains. The top's test mode holds the lane's reset released.
set_case_analysis 1 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, as their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan ports and every other port, with the same shares of the period as in functional mode
set inputs [get_ports {rx_data[*] rx_valid ring_in_valid ring_in_data[*] cap_ready rst_core_n scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.7 * $shift_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data[*] cap_valid cap_data[*] cap_first cap_last cap_watermark[*] scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.6 * $shift_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
