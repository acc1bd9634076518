include = "signoff/mbe_slice.limits.toml"
design = "designs/mbe_slice.json"

[files]
synth = "build/mbe_slice/synth/mbe_slice.v"
def = "build/mbe_slice/final/mbe_slice.def"
gds = "build/mbe_slice/final/mbe_slice.gds"

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/mbe_sim_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# the bench runs the slice inside the whole engine, whose FIFO uses this macro
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mbe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbe_slice_shift.sdc"]

# slice ports meet flops of the top across a channel
[[timing.port]]
name = ["st_*", "ro_*", "sts_*", "cfg_*", "slice_id*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clock and test ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan ports carry no functional data but are timed in the functional mode too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# the specification takes each macro at a fixed power; the views carry none of their own
[power]
# the settled part of the sustained full-load run, as the bench bounds it
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw.fakeregfile_128x64 = 3.0
