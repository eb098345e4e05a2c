# Entresol-IGR lane partition: limits from the specification
kind = "block"
kit = "asap7"

# Twice the planned 76,000 cells, and no further allowance
cells = 152000

[limits]
size_ratio = 1.0
# The block's 3% static drop is shared: 1% inside the partition, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.0

# Core clock, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.021]

# Every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# One codeword per 136 valid input cycles on every lane
[[goal]]
figure = "bench_codeword_cycles"
max = 136

# First symbol in to first corrected symbol out
[[goal]]
figure = "bench_fec_latency_cycles"
max = 181

# Outline fixed at RTL freeze: 160.92 um square, from 62% utilization
[[goal]]
figure = "die_area_um2"
max = 25896
