include = "signoff/lovat_mbe.limits.toml"
name = "lovat_mbe-g1550"
design = "build/g1550/design.json"
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/g1550/lovat_mbe/synth/lovat_mbe.v"
def = "build/g1550/lovat_mbe/final/lovat_mbe.def"
gds = "build/g1550/lovat_mbe/final/lovat_mbe.gds"

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/g1550/views/fakeregfile_128x64.lib" }
model = ["tb/models/mbe_sim_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
lib = { typical = "build/g1550/views/fakeram7_256x256.lib" }
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "mbe_slice"
lef = "build/g1550/mbe_slice/views/mbe_slice.lef"
gds = "build/g1550/mbe_slice/final/mbe_slice.gds"
lib = { slow = "build/g1550/mbe_slice/views/mbe_slice_slow.lib", typical = "build/g1550/mbe_slice/views/mbe_slice_typical.lib", fast = "build/g1550/mbe_slice/views/mbe_slice_fast.lib" }
report = "build/signoff/mbe_slice-g1550/report.json"

[[mode]]
name = "func"
sdc = ["build/g1550/src/constraints/lovat_mbe.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1550/src/constraints/lovat_mbe_shift.sdc"]

# reset pins are asynchronous at assertion and pass through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through the synchronizers"

# scan ports carry no functional data, so the functional mode leaves them a small budget outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# byte offset of a 32-bit register; the interface ignores address bits 1:0
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and the interface ignores the byte offset in address bits 1:0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# the specification takes each RAM at a fixed power, which scales with the clock: 8 mW at
# 1.41 GHz is 8.79 mW at 1.55 GHz; its view carries none of its own, and the slices bring
# their register files' power from their own runs
[power]
macro_mw.fakeram7_256x256 = 8.79

# the grade's clocks
[[goal]]
figure = "period_ns"
max = 0.645

[[goal]]
figure = "period_axil_clk_ns"
max = 1.290
