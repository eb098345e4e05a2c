# Lane partition, functional mode

# Core clock
set core_period 689.6
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock tree edges, the same limit as at the top
set_max_transition -clock_path 85 [all_clocks]

# Hold the scan enable at its functional value
# Scan shift is timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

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

# Lane input from the PHY
# The top adds its pin buffer and a 5 um route to the 275 ps of the PHY.
set lane_input [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$outside -max 300 $lane_input
set_input_delay {*}$outside -min 0 $lane_input

# Register ring and scan
# The top's registers drive these inputs, and every one is registered here, so the top's
# logic and its routes across the north strip get 70% of the period.
set from_top [get_ports {ring_in_valid ring_in_data[*] scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.7 * $core_period}] $from_top
set_input_delay {*}$outside -min 0 $from_top

# Leave the scan inputs' setup untimed in functional mode
# They reach only the SI pins of the chains' first flops, which ignore them while scan_en is low.
# Hold stays timed here, so that the layout's repairs also cover the shift mode, whose setup has
# the whole 10 ns period.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Capture ready
# The lane offers the next line right after the edge that takes one, so cap_ready is used
# unregistered. The top drives it from a register of its merge above the capture pins.
set_input_delay {*}$outside -max 250 [get_ports cap_ready]
set_input_delay {*}$outside -min 0 [get_ports cap_ready]

# Synchronous reset
# The top's reset pipeline register for this partition sits beside the pin and the lane's
# reset tree fans out behind it, so the outside share is short.
set_input_delay {*}$outside -max 150 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Every output comes from a register here, but a flop with QN only needs an inverter and the
# port its buffer, about 250 ps at the slow corner, so the top's side gets 60% of the period.
set to_top [get_ports {ring_out_valid ring_out_data[*] cap_valid cap_data[*] cap_first cap_last cap_watermark[*] scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.6 * $core_period}] $to_top
set_output_delay {*}$outside -min 0 $to_top
