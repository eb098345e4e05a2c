# Entresol-IGR top level: limits from the specification
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells of the top's own logic, and no further allowance
cells = 52000

[limits]
size_ratio = 1.0
# The block's 3% static drop is shared: 2% at the top, 1% inside each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 9.0
fakeregfile_128x64 = 3.0

# Core clock, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.021]

# Host link clock, asynchronous to the core clock
[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# Every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Lane inputs from the adjacent PHY
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
driver = "BUFx4_ASAP7_75t_R"

# Host link, both channels
[[timing.port]]
name = ["hin_*", "hout_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Trigger to and from the other direction's instance, across the die
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15.0

# One codeword per 136 valid input cycles on every lane
[[goal]]
figure = "bench_codeword_cycles"
max = 136

# First symbol in to first corrected symbol out
[[goal]]
figure = "bench_fec_latency_cycles"
max = 181

# Outline fixed at RTL freeze: 690.12 x 270 um, the lanes in a row with the north strip
[[goal]]
figure = "die_area_um2"
max = 186333
