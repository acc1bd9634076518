kind = "block"
kit = "asap7"

# planned 70,000 cells a slice; ceiling twice that
cells = 140000

[limits]
# 3% at 1.25 times full load is 2.4% at the workload's power, 0.4% of it inside a slice
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline fixed at RTL freeze: 94.338 x 157.14 um, 63% utilization
[[goal]]
figure = "die_area_um2"
min = 14810
max = 14840
