include = "signoff/igr_top.limits.toml"
name = "igr_top_eco"
design = "designs/igr_top_eco.json"

[files]
synth = "build/igr_top/synth.v"
def = "build/igr_top/final.def"
gds = "build/eco/igr_top/final.gds"

# The top's own layout is that of the base revision, and its GDS holds the revised lane
# A [frozen] table would compare that layout with itself, which sign-off refuses.

# The lane partition in its ECO revision, hardened once and placed four times
[[macro]]
name = "igr_lane"
lef = "build/eco/igr_lane/signoff_views/igr_lane.lef"
gds = "build/eco/igr_lane/final.gds"
lib = { slow = "build/eco/igr_lane/signoff_views/igr_lane_SS.lib", typical = "build/eco/igr_lane/signoff_views/igr_lane_TT.lib", fast = "build/eco/igr_lane/signoff_views/igr_lane_FF.lib" }

# SRAMs of the kit, with models of their own, the lane's among them
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Scan ports in functional mode, half the period of their clock
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

# Every port in shift mode, half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of the ports that the specification leaves open
[[timing.port]]
name = ["trig_*"]
load_ff = 15.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/igr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/igr_top.shift.sdc"]

# Crossings between the core and host clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_infifo.read_gray", "u_cfg.u_infifo.write_gray", "u_hostfifo.u_reader.read_gray", "u_hostfifo.u_writer.write_gray"]
reason = "Gray pointers of the inbound packet FIFO and of the host output FIFO, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_infifo.core_open", "u_hostfifo.host_open"]
reason = "each FIFO side learns through a two-flop synchronizer that the other side has left reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_infifo.storage"]
reason = "inbound FIFO words are held in flops, which no reset clears, until the synchronized write pointer shows them to the core side"

# Asynchronous resets, each clearing a synchronizer in both domains
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "rst_core_n clears its synchronizers asynchronously. The core logic and hin_ready see it at once, the host side of both FIFOs only after two clk_host flops."

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
modes = ["func"]
reason = "rst_host_n clears its synchronizers asynchronously. The host logic and the host link handshakes see it at once, the core side of both FIFOs only after two clk_core flops."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains after placement"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["hin_data[46]", "hin_data[47]"]
reason = "bits 47:46 of a configuration flit are reserved and ignored, as the interface specification states"
