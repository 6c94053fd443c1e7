# Ray traversal unit slice: the partition, placed four times
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# Every other clock in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

# Outline fixed at RTL freeze by 54% utilization: 149.04 x 129.60 um
[[goal]]
figure = "die_area_um2"
max = 19316
