# Ray traversal unit top level
include = "signoff/rtu.limits.toml"
design = "designs/rtu.json"

# The four shift clocks come from one tester clock, a quarter period apart.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# Timing views of the slice; an early run may point them all at the slow one with -D
[vars]
slice_slow = "build/rtu_slice/rtu_slice_slow.lib"
slice_typical = "build/rtu_slice/rtu_slice_typical.lib"
slice_fast = "build/rtu_slice/rtu_slice_fast.lib"

[files]
synth = "build/rtu/1_synth.v"
def = "build/rtu/final.def"
gds = "build/rtu/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/rtu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rtu/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rtu/mbist.sdc"]

# Register ring in capture, where its registers run on the core clock: half that period
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["capture"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# Every port in shift, each scan chain on its own phase
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan chains on the core clock, where they are idle: the budget of the intersection unit
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Loads of the abutting intersection unit: one pin and about 15 um of wire
[[timing.port]]
name = ["bnd_*"]
load_ff = 4

# Loads of the shader core and the L1: about 100 um of wire to the first repeater and its pin
[[timing.port]]
name = ["ray_*", "ret_*", "nf_*"]
load_ff = 20

# Every input from a mid-size buffer, and the ring and scan outputs to a neighbor at moderate distance
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Slice partition
[[macro]]
name = "rtu_slice"
lef = "build/rtu_slice/rtu_slice.lef"
gds = "build/rtu_slice/final.gds"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

# Memories: the kit's views, the project's models
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers, the core reset into both domains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture", "mbist"]
reason = "the reset synchronizers have no test bypass, so they keep their structure in the test modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "register request from the ring node to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "acknowledge from the core back to the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_word", "u_ring_node.request_data"]
reason = "held by the ring node while the request is open, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "held by the core while the acknowledge is high, and taken by the ring node only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "strap tied at integration"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first global placement"

# Power over the full-bins window of the coherent workload, fed at the bumps
# One 50 um bump array serves both rails, VDD and VSS alternating like a checkerboard. Each bump feeds the
# two M9 straps of its net under its pad, so it stands here as two points.
[power]
workload = "test=workload"
from_ns = "full_bins_start_ns"
to_ns = "full_bins_end_ns"
macro_mw = { fakeram7_256x256 = 3.2, fakeram_256x64 = 1.1 }
sources.VDD = [
  ["M9", 33.716, 41.320], ["M9", 43.716, 41.320], ["M9", 33.716, 141.320], ["M9", 43.716, 141.320], ["M9", 33.716, 241.320], ["M9", 43.716, 241.320],
  ["M9", 83.716, 91.320], ["M9", 93.716, 91.320], ["M9", 83.716, 191.320], ["M9", 93.716, 191.320], ["M9", 83.716, 291.320], ["M9", 93.716, 291.320],
  ["M9", 133.716, 41.320], ["M9", 143.716, 41.320], ["M9", 133.716, 141.320], ["M9", 143.716, 141.320], ["M9", 133.716, 241.320], ["M9", 143.716, 241.320],
  ["M9", 183.716, 91.320], ["M9", 193.716, 91.320], ["M9", 183.716, 191.320], ["M9", 193.716, 191.320], ["M9", 183.716, 291.320], ["M9", 193.716, 291.320],
  ["M9", 233.716, 41.320], ["M9", 243.716, 41.320], ["M9", 233.716, 141.320], ["M9", 243.716, 141.320], ["M9", 233.716, 241.320], ["M9", 243.716, 241.320],
  ["M9", 283.716, 91.320], ["M9", 293.716, 91.320], ["M9", 283.716, 191.320], ["M9", 293.716, 191.320], ["M9", 283.716, 291.320], ["M9", 293.716, 291.320],
  ["M9", 333.716, 41.320], ["M9", 343.716, 41.320], ["M9", 333.716, 141.320], ["M9", 343.716, 141.320], ["M9", 333.716, 241.320], ["M9", 343.716, 241.320],
  ["M9", 383.716, 91.320], ["M9", 393.716, 91.320], ["M9", 383.716, 191.320], ["M9", 393.716, 191.320], ["M9", 383.716, 291.320], ["M9", 393.716, 291.320],
]
sources.VSS = [
  ["M9", 38.716, 91.320], ["M9", 48.716, 91.320], ["M9", 38.716, 191.320], ["M9", 48.716, 191.320], ["M9", 38.716, 291.320], ["M9", 48.716, 291.320],
  ["M9", 88.716, 41.320], ["M9", 98.716, 41.320], ["M9", 88.716, 141.320], ["M9", 98.716, 141.320], ["M9", 88.716, 241.320], ["M9", 98.716, 241.320],
  ["M9", 138.716, 91.320], ["M9", 148.716, 91.320], ["M9", 138.716, 191.320], ["M9", 148.716, 191.320], ["M9", 138.716, 291.320], ["M9", 148.716, 291.320],
  ["M9", 188.716, 41.320], ["M9", 198.716, 41.320], ["M9", 188.716, 141.320], ["M9", 198.716, 141.320], ["M9", 188.716, 241.320], ["M9", 198.716, 241.320],
  ["M9", 238.716, 91.320], ["M9", 248.716, 91.320], ["M9", 238.716, 191.320], ["M9", 248.716, 191.320], ["M9", 238.716, 291.320], ["M9", 248.716, 291.320],
  ["M9", 288.716, 41.320], ["M9", 298.716, 41.320], ["M9", 288.716, 141.320], ["M9", 298.716, 141.320], ["M9", 288.716, 241.320], ["M9", 298.716, 241.320],
  ["M9", 338.716, 91.320], ["M9", 348.716, 91.320], ["M9", 338.716, 191.320], ["M9", 348.716, 191.320], ["M9", 338.716, 291.320], ["M9", 348.716, 291.320],
  ["M9", 388.716, 41.320], ["M9", 398.716, 41.320], ["M9", 388.716, 141.320], ["M9", 398.716, 141.320], ["M9", 388.716, 241.320], ["M9", 398.716, 241.320],
]
