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

# Scan chains outside shift, on the clock of the registers at their ends (the ring chain on ring_clk in func and mbist)
# scan_en = 0 holds every scan flop on its functional input, so the ports are static in these modes. The small
# budget leaves the period to the hold delay that the slices' chains need in shift, as they pass straight through.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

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

# Node address alignment
# A node is one aligned 32-byte beat, so the byte address of every fill has its five low bits at zero.
[[allow]]
what = "constant_output"
names = ["nf_araddr[0]", "nf_araddr[1]", "nf_araddr[2]", "nf_araddr[3]", "nf_araddr[4]"]
reason = "nodes are 32-byte aligned, so the five low bits of the AXI4 read address are always zero"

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
  ["M9", 25.292, 34.840], ["M9", 35.292, 34.840], ["M9", 25.292, 134.840], ["M9", 35.292, 134.840], ["M9", 25.292, 234.840], ["M9", 35.292, 234.840],
  ["M9", 75.292, 84.840], ["M9", 85.292, 84.840], ["M9", 75.292, 184.840], ["M9", 85.292, 184.840], ["M9", 75.292, 284.840], ["M9", 85.292, 284.840],
  ["M9", 125.292, 34.840], ["M9", 135.292, 34.840], ["M9", 125.292, 134.840], ["M9", 135.292, 134.840], ["M9", 125.292, 234.840], ["M9", 135.292, 234.840],
  ["M9", 175.292, 84.840], ["M9", 185.292, 84.840], ["M9", 175.292, 184.840], ["M9", 185.292, 184.840], ["M9", 175.292, 284.840], ["M9", 185.292, 284.840],
  ["M9", 225.292, 34.840], ["M9", 235.292, 34.840], ["M9", 225.292, 134.840], ["M9", 235.292, 134.840], ["M9", 225.292, 234.840], ["M9", 235.292, 234.840],
  ["M9", 275.292, 84.840], ["M9", 285.292, 84.840], ["M9", 275.292, 184.840], ["M9", 285.292, 184.840], ["M9", 275.292, 284.840], ["M9", 285.292, 284.840],
  ["M9", 325.292, 34.840], ["M9", 335.292, 34.840], ["M9", 325.292, 134.840], ["M9", 335.292, 134.840], ["M9", 325.292, 234.840], ["M9", 335.292, 234.840],
  ["M9", 375.292, 84.840], ["M9", 385.292, 84.840], ["M9", 375.292, 184.840], ["M9", 385.292, 184.840], ["M9", 375.292, 284.840], ["M9", 385.292, 284.840],
]
sources.VSS = [
  ["M9", 30.292, 84.840], ["M9", 40.292, 84.840], ["M9", 30.292, 184.840], ["M9", 40.292, 184.840], ["M9", 30.292, 284.840], ["M9", 40.292, 284.840],
  ["M9", 80.292, 34.840], ["M9", 90.292, 34.840], ["M9", 80.292, 134.840], ["M9", 90.292, 134.840], ["M9", 80.292, 234.840], ["M9", 90.292, 234.840],
  ["M9", 130.292, 84.840], ["M9", 140.292, 84.840], ["M9", 130.292, 184.840], ["M9", 140.292, 184.840], ["M9", 130.292, 284.840], ["M9", 140.292, 284.840],
  ["M9", 180.292, 34.840], ["M9", 190.292, 34.840], ["M9", 180.292, 134.840], ["M9", 190.292, 134.840], ["M9", 180.292, 234.840], ["M9", 190.292, 234.840],
  ["M9", 230.292, 84.840], ["M9", 240.292, 84.840], ["M9", 230.292, 184.840], ["M9", 240.292, 184.840], ["M9", 230.292, 284.840], ["M9", 240.292, 284.840],
  ["M9", 280.292, 34.840], ["M9", 290.292, 34.840], ["M9", 280.292, 134.840], ["M9", 290.292, 134.840], ["M9", 280.292, 234.840], ["M9", 290.292, 234.840],
  ["M9", 330.292, 84.840], ["M9", 340.292, 84.840], ["M9", 330.292, 184.840], ["M9", 340.292, 184.840], ["M9", 330.292, 284.840], ["M9", 340.292, 284.840],
  ["M9", 380.292, 34.840], ["M9", 390.292, 34.840], ["M9", 380.292, 134.840], ["M9", 390.292, 134.840], ["M9", 380.292, 234.840], ["M9", 390.292, 234.840],
]
