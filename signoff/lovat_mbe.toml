include = "signoff/lovat_mbe.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/lovat_mbe/synth/lovat_mbe.v"
def = "build/lovat_mbe/final/lovat_mbe.def"
gds = "build/lovat_mbe/final/lovat_mbe.gds"

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/mbe_sim_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
lib = { typical = "build/views/fakeram7_256x256.lib" }
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "mbe_slice"
lef = "build/mbe_slice/views/mbe_slice.lef"
gds = "build/mbe_slice/final/mbe_slice.gds"
lib = { slow = "build/mbe_slice/views/mbe_slice_slow.lib", typical = "build/mbe_slice/views/mbe_slice_typical.lib", fast = "build/mbe_slice/views/mbe_slice_fast.lib" }
report = "build/signoff/mbe_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lovat_mbe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lovat_mbe_shift.sdc"]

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

# the specification takes each RAM at a fixed power, and its view carries none of its own; the
# slices bring their register files' power from their own runs
[power]
# the settled part of the sustained full-load run, as the bench bounds it
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw.fakeram7_256x256 = 8.0
