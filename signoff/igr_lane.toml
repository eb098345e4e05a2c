include = "signoff/igr_lane.limits.toml"
design = "designs/igr_lane.json"

[files]
synth = "build/igr_lane/synth.v"
def = "build/igr_lane/final.def"
gds = "build/igr_lane/final.gds"

# SRAMs of the kit, with models of their own
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Port budgets of the partition, derived from the top's in its constraints
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["ring_in_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4827]

[[timing.port]]
name = ["cap_ready"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["ring_out_*", "cap_valid", "cap_data*", "cap_first", "cap_last", "cap_watermark*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4137]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Modes
[[mode]]
name = "func"
sdc = ["constraints/igr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/igr_lane.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains after placement"
