# Ray traversal unit top level
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# Every other clock in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

# Intersection unit: bundle beats, node broadcast and results
[[timing.port]]
name = ["bnd_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["res_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# L1 node fill
[[timing.port]]
name = ["nf_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Shader core: rays in, retirements out
[[timing.port]]
name = ["ray_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["ret_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# Register ring, half the ring period; in capture the ring registers run on clk
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained coherent workload
[[goal]]
figure = "bench_tests_per_cycle"
min = 3.4
