include = "signoff/lovat_mbe.limits.toml"
name = "lovat_mbe-eco1"
design = "build/eco/design.json"
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/eco/synth/lovat_mbe.v"
def = "build/eco/final/lovat_mbe.def"
gds = "build/eco/final/lovat_mbe.gds"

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
sdc = ["build/eco/src/constraints/lovat_mbe.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/lovat_mbe_shift.sdc"]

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
macro_mw.fakeram7_256x256 = 8.0

# the released layout is the start; the ECO adds the tile-done flag's logic
[frozen]
start = "build/lovat_mbe/final/lovat_mbe.def"
keep = ["pins", "pin_order", "outline", "placement"]
# The old cones of the changed registers lose their loads and are removed, with the hold
# buffers of the four scan links that the new flops cut in; the leaf buffer that the
# clock path slew repair sizes up is legalized about 2 um from its place.
except = [
  "_059043_", "_059044_", "_059050_", "_059084_", "_059115_", "_059121_", "_059122_", "_059123_",
  "_059125_", "_059126_", "_059129_", "_059130_", "_059131_", "_059136_", "_059138_", "_059139_",
  "_059141_", "_059143_", "_059144_", "_059145_", "_059169_", "_059170_", "_059171_", "_059172_",
  "_059173_", "_059174_", "_059175_", "_059223_", "_059224_", "_059225_", "_059226_", "_059227_",
  "_059363_", "_059364_", "_059367_", "_068105_", "_068106_", "_068107_", "_068108_", "_068210_",
  "_068211_", "_068212_", "_068309_", "_068884_", "_068885_", "_068896_", "_069214_", "_076630_",
  "hold16329", "hold17267", "hold7721", "hold7722", "load_slew10670", "rebuffer1284",
  "clkbuf_leaf_3__010614_",
]
reason = "a functional ECO on the released engine: the dead logic of the changed cones goes, new cells are placed around the released ones, which keep their places, and one sized clock buffer is legalized beside its place"

# the change's size: 5 new flops and some 90 gates of their cones, a few clock and hold
# buffers; about 60 gates of the old cones removed
[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 5

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "cells_added"
max = 150
