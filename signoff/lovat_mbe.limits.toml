kind = "block"
kit = "asap7"

# planned 30,000 cells at the top, slices aside; ceiling twice that
cells = 60000

[limits]
# 3% at 1.25 times full load is 2.4% at the workload's power, 2.0% of it from the bumps to the slices' pins
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# source stream, abutting the transform unit
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# output stream, abutting the compositor
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register interface
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test ports in the functional mode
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

[[goal]]
figure = "bench_updates_per_cycle"
min = 15.2

# outline fixed at RTL freeze: 273.726 x 326.16 um, with the slices at 63% utilization
[[goal]]
figure = "die_area_um2"
min = 89190
max = 89370
