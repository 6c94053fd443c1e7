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
scheme = "synchroniser"
from = ["u_registers.refusal"]
reason = "refusal of a request raised before the core reset ended, from the core back to the ring node"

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
# One 50 um bump array serves both rails, VDD and VSS alternating like a checkerboard. Each bump's pad feeds
# the two M9 straps of its net under it along its height, so it stands here as ten points. The power grid
# stage writes these points to build/rtu/power_sources.toml, and the floorplan check in make signoff holds this list
# to it.
[power]
workload = "test=workload"
from_ns = "full_bins_start_ns"
to_ns = "full_bins_end_ns"
macro_mw = { fakeram7_256x256 = 3.2, fakeram_256x64 = 1.1 }
sources.VDD = [
  ["M9", 28.105, 27.840], ["M9", 28.105, 31.340], ["M9", 28.105, 34.840], ["M9", 28.105, 38.340], ["M9", 28.105, 41.840],
  ["M9", 34.355, 27.840], ["M9", 34.355, 31.340], ["M9", 34.355, 34.840], ["M9", 34.355, 38.340], ["M9", 34.355, 41.840],
  ["M9", 28.105, 127.840], ["M9", 28.105, 131.340], ["M9", 28.105, 134.840], ["M9", 28.105, 138.340], ["M9", 28.105, 141.840],
  ["M9", 34.355, 127.840], ["M9", 34.355, 131.340], ["M9", 34.355, 134.840], ["M9", 34.355, 138.340], ["M9", 34.355, 141.840],
  ["M9", 28.105, 227.840], ["M9", 28.105, 231.340], ["M9", 28.105, 234.840], ["M9", 28.105, 238.340], ["M9", 28.105, 241.840],
  ["M9", 34.355, 227.840], ["M9", 34.355, 231.340], ["M9", 34.355, 234.840], ["M9", 34.355, 238.340], ["M9", 34.355, 241.840],
  ["M9", 78.105, 77.840], ["M9", 78.105, 81.340], ["M9", 78.105, 84.840], ["M9", 78.105, 88.340], ["M9", 78.105, 91.840],
  ["M9", 84.355, 77.840], ["M9", 84.355, 81.340], ["M9", 84.355, 84.840], ["M9", 84.355, 88.340], ["M9", 84.355, 91.840],
  ["M9", 78.105, 177.840], ["M9", 78.105, 181.340], ["M9", 78.105, 184.840], ["M9", 78.105, 188.340], ["M9", 78.105, 191.840],
  ["M9", 84.355, 177.840], ["M9", 84.355, 181.340], ["M9", 84.355, 184.840], ["M9", 84.355, 188.340], ["M9", 84.355, 191.840],
  ["M9", 78.105, 277.840], ["M9", 78.105, 281.340], ["M9", 78.105, 284.840], ["M9", 78.105, 288.340], ["M9", 78.105, 291.840],
  ["M9", 84.355, 277.840], ["M9", 84.355, 281.340], ["M9", 84.355, 284.840], ["M9", 84.355, 288.340], ["M9", 84.355, 291.840],
  ["M9", 128.105, 27.840], ["M9", 128.105, 31.340], ["M9", 128.105, 34.840], ["M9", 128.105, 38.340], ["M9", 128.105, 41.840],
  ["M9", 134.355, 27.840], ["M9", 134.355, 31.340], ["M9", 134.355, 34.840], ["M9", 134.355, 38.340], ["M9", 134.355, 41.840],
  ["M9", 128.105, 127.840], ["M9", 128.105, 131.340], ["M9", 128.105, 134.840], ["M9", 128.105, 138.340], ["M9", 128.105, 141.840],
  ["M9", 134.355, 127.840], ["M9", 134.355, 131.340], ["M9", 134.355, 134.840], ["M9", 134.355, 138.340], ["M9", 134.355, 141.840],
  ["M9", 128.105, 227.840], ["M9", 128.105, 231.340], ["M9", 128.105, 234.840], ["M9", 128.105, 238.340], ["M9", 128.105, 241.840],
  ["M9", 134.355, 227.840], ["M9", 134.355, 231.340], ["M9", 134.355, 234.840], ["M9", 134.355, 238.340], ["M9", 134.355, 241.840],
  ["M9", 178.105, 77.840], ["M9", 178.105, 81.340], ["M9", 178.105, 84.840], ["M9", 178.105, 88.340], ["M9", 178.105, 91.840],
  ["M9", 184.355, 77.840], ["M9", 184.355, 81.340], ["M9", 184.355, 84.840], ["M9", 184.355, 88.340], ["M9", 184.355, 91.840],
  ["M9", 178.105, 177.840], ["M9", 178.105, 181.340], ["M9", 178.105, 184.840], ["M9", 178.105, 188.340], ["M9", 178.105, 191.840],
  ["M9", 184.355, 177.840], ["M9", 184.355, 181.340], ["M9", 184.355, 184.840], ["M9", 184.355, 188.340], ["M9", 184.355, 191.840],
  ["M9", 178.105, 277.840], ["M9", 178.105, 281.340], ["M9", 178.105, 284.840], ["M9", 178.105, 288.340], ["M9", 178.105, 291.840],
  ["M9", 184.355, 277.840], ["M9", 184.355, 281.340], ["M9", 184.355, 284.840], ["M9", 184.355, 288.340], ["M9", 184.355, 291.840],
  ["M9", 228.105, 27.840], ["M9", 228.105, 31.340], ["M9", 228.105, 34.840], ["M9", 228.105, 38.340], ["M9", 228.105, 41.840],
  ["M9", 234.355, 27.840], ["M9", 234.355, 31.340], ["M9", 234.355, 34.840], ["M9", 234.355, 38.340], ["M9", 234.355, 41.840],
  ["M9", 228.105, 127.840], ["M9", 228.105, 131.340], ["M9", 228.105, 134.840], ["M9", 228.105, 138.340], ["M9", 228.105, 141.840],
  ["M9", 234.355, 127.840], ["M9", 234.355, 131.340], ["M9", 234.355, 134.840], ["M9", 234.355, 138.340], ["M9", 234.355, 141.840],
  ["M9", 228.105, 227.840], ["M9", 228.105, 231.340], ["M9", 228.105, 234.840], ["M9", 228.105, 238.340], ["M9", 228.105, 241.840],
  ["M9", 234.355, 227.840], ["M9", 234.355, 231.340], ["M9", 234.355, 234.840], ["M9", 234.355, 238.340], ["M9", 234.355, 241.840],
  ["M9", 278.105, 77.840], ["M9", 278.105, 81.340], ["M9", 278.105, 84.840], ["M9", 278.105, 88.340], ["M9", 278.105, 91.840],
  ["M9", 284.355, 77.840], ["M9", 284.355, 81.340], ["M9", 284.355, 84.840], ["M9", 284.355, 88.340], ["M9", 284.355, 91.840],
  ["M9", 278.105, 177.840], ["M9", 278.105, 181.340], ["M9", 278.105, 184.840], ["M9", 278.105, 188.340], ["M9", 278.105, 191.840],
  ["M9", 284.355, 177.840], ["M9", 284.355, 181.340], ["M9", 284.355, 184.840], ["M9", 284.355, 188.340], ["M9", 284.355, 191.840],
  ["M9", 278.105, 277.840], ["M9", 278.105, 281.340], ["M9", 278.105, 284.840], ["M9", 278.105, 288.340], ["M9", 278.105, 291.840],
  ["M9", 284.355, 277.840], ["M9", 284.355, 281.340], ["M9", 284.355, 284.840], ["M9", 284.355, 288.340], ["M9", 284.355, 291.840],
  ["M9", 328.105, 27.840], ["M9", 328.105, 31.340], ["M9", 328.105, 34.840], ["M9", 328.105, 38.340], ["M9", 328.105, 41.840],
  ["M9", 334.355, 27.840], ["M9", 334.355, 31.340], ["M9", 334.355, 34.840], ["M9", 334.355, 38.340], ["M9", 334.355, 41.840],
  ["M9", 328.105, 127.840], ["M9", 328.105, 131.340], ["M9", 328.105, 134.840], ["M9", 328.105, 138.340], ["M9", 328.105, 141.840],
  ["M9", 334.355, 127.840], ["M9", 334.355, 131.340], ["M9", 334.355, 134.840], ["M9", 334.355, 138.340], ["M9", 334.355, 141.840],
  ["M9", 328.105, 227.840], ["M9", 328.105, 231.340], ["M9", 328.105, 234.840], ["M9", 328.105, 238.340], ["M9", 328.105, 241.840],
  ["M9", 334.355, 227.840], ["M9", 334.355, 231.340], ["M9", 334.355, 234.840], ["M9", 334.355, 238.340], ["M9", 334.355, 241.840],
  ["M9", 378.105, 77.840], ["M9", 378.105, 81.340], ["M9", 378.105, 84.840], ["M9", 378.105, 88.340], ["M9", 378.105, 91.840],
  ["M9", 384.355, 77.840], ["M9", 384.355, 81.340], ["M9", 384.355, 84.840], ["M9", 384.355, 88.340], ["M9", 384.355, 91.840],
  ["M9", 378.105, 177.840], ["M9", 378.105, 181.340], ["M9", 378.105, 184.840], ["M9", 378.105, 188.340], ["M9", 378.105, 191.840],
  ["M9", 384.355, 177.840], ["M9", 384.355, 181.340], ["M9", 384.355, 184.840], ["M9", 384.355, 188.340], ["M9", 384.355, 191.840],
  ["M9", 378.105, 277.840], ["M9", 378.105, 281.340], ["M9", 378.105, 284.840], ["M9", 378.105, 288.340], ["M9", 378.105, 291.840],
  ["M9", 384.355, 277.840], ["M9", 384.355, 281.340], ["M9", 384.355, 284.840], ["M9", 384.355, 288.340], ["M9", 384.355, 291.840],
]
sources.VSS = [
  ["M9", 31.230, 77.840], ["M9", 31.230, 81.340], ["M9", 31.230, 84.840], ["M9", 31.230, 88.340], ["M9", 31.230, 91.840],
  ["M9", 37.480, 77.840], ["M9", 37.480, 81.340], ["M9", 37.480, 84.840], ["M9", 37.480, 88.340], ["M9", 37.480, 91.840],
  ["M9", 31.230, 177.840], ["M9", 31.230, 181.340], ["M9", 31.230, 184.840], ["M9", 31.230, 188.340], ["M9", 31.230, 191.840],
  ["M9", 37.480, 177.840], ["M9", 37.480, 181.340], ["M9", 37.480, 184.840], ["M9", 37.480, 188.340], ["M9", 37.480, 191.840],
  ["M9", 31.230, 277.840], ["M9", 31.230, 281.340], ["M9", 31.230, 284.840], ["M9", 31.230, 288.340], ["M9", 31.230, 291.840],
  ["M9", 37.480, 277.840], ["M9", 37.480, 281.340], ["M9", 37.480, 284.840], ["M9", 37.480, 288.340], ["M9", 37.480, 291.840],
  ["M9", 81.230, 27.840], ["M9", 81.230, 31.340], ["M9", 81.230, 34.840], ["M9", 81.230, 38.340], ["M9", 81.230, 41.840],
  ["M9", 87.480, 27.840], ["M9", 87.480, 31.340], ["M9", 87.480, 34.840], ["M9", 87.480, 38.340], ["M9", 87.480, 41.840],
  ["M9", 81.230, 127.840], ["M9", 81.230, 131.340], ["M9", 81.230, 134.840], ["M9", 81.230, 138.340], ["M9", 81.230, 141.840],
  ["M9", 87.480, 127.840], ["M9", 87.480, 131.340], ["M9", 87.480, 134.840], ["M9", 87.480, 138.340], ["M9", 87.480, 141.840],
  ["M9", 81.230, 227.840], ["M9", 81.230, 231.340], ["M9", 81.230, 234.840], ["M9", 81.230, 238.340], ["M9", 81.230, 241.840],
  ["M9", 87.480, 227.840], ["M9", 87.480, 231.340], ["M9", 87.480, 234.840], ["M9", 87.480, 238.340], ["M9", 87.480, 241.840],
  ["M9", 131.230, 77.840], ["M9", 131.230, 81.340], ["M9", 131.230, 84.840], ["M9", 131.230, 88.340], ["M9", 131.230, 91.840],
  ["M9", 137.480, 77.840], ["M9", 137.480, 81.340], ["M9", 137.480, 84.840], ["M9", 137.480, 88.340], ["M9", 137.480, 91.840],
  ["M9", 131.230, 177.840], ["M9", 131.230, 181.340], ["M9", 131.230, 184.840], ["M9", 131.230, 188.340], ["M9", 131.230, 191.840],
  ["M9", 137.480, 177.840], ["M9", 137.480, 181.340], ["M9", 137.480, 184.840], ["M9", 137.480, 188.340], ["M9", 137.480, 191.840],
  ["M9", 131.230, 277.840], ["M9", 131.230, 281.340], ["M9", 131.230, 284.840], ["M9", 131.230, 288.340], ["M9", 131.230, 291.840],
  ["M9", 137.480, 277.840], ["M9", 137.480, 281.340], ["M9", 137.480, 284.840], ["M9", 137.480, 288.340], ["M9", 137.480, 291.840],
  ["M9", 181.230, 27.840], ["M9", 181.230, 31.340], ["M9", 181.230, 34.840], ["M9", 181.230, 38.340], ["M9", 181.230, 41.840],
  ["M9", 187.480, 27.840], ["M9", 187.480, 31.340], ["M9", 187.480, 34.840], ["M9", 187.480, 38.340], ["M9", 187.480, 41.840],
  ["M9", 181.230, 127.840], ["M9", 181.230, 131.340], ["M9", 181.230, 134.840], ["M9", 181.230, 138.340], ["M9", 181.230, 141.840],
  ["M9", 187.480, 127.840], ["M9", 187.480, 131.340], ["M9", 187.480, 134.840], ["M9", 187.480, 138.340], ["M9", 187.480, 141.840],
  ["M9", 181.230, 227.840], ["M9", 181.230, 231.340], ["M9", 181.230, 234.840], ["M9", 181.230, 238.340], ["M9", 181.230, 241.840],
  ["M9", 187.480, 227.840], ["M9", 187.480, 231.340], ["M9", 187.480, 234.840], ["M9", 187.480, 238.340], ["M9", 187.480, 241.840],
  ["M9", 231.230, 77.840], ["M9", 231.230, 81.340], ["M9", 231.230, 84.840], ["M9", 231.230, 88.340], ["M9", 231.230, 91.840],
  ["M9", 237.480, 77.840], ["M9", 237.480, 81.340], ["M9", 237.480, 84.840], ["M9", 237.480, 88.340], ["M9", 237.480, 91.840],
  ["M9", 231.230, 177.840], ["M9", 231.230, 181.340], ["M9", 231.230, 184.840], ["M9", 231.230, 188.340], ["M9", 231.230, 191.840],
  ["M9", 237.480, 177.840], ["M9", 237.480, 181.340], ["M9", 237.480, 184.840], ["M9", 237.480, 188.340], ["M9", 237.480, 191.840],
  ["M9", 231.230, 277.840], ["M9", 231.230, 281.340], ["M9", 231.230, 284.840], ["M9", 231.230, 288.340], ["M9", 231.230, 291.840],
  ["M9", 237.480, 277.840], ["M9", 237.480, 281.340], ["M9", 237.480, 284.840], ["M9", 237.480, 288.340], ["M9", 237.480, 291.840],
  ["M9", 281.230, 27.840], ["M9", 281.230, 31.340], ["M9", 281.230, 34.840], ["M9", 281.230, 38.340], ["M9", 281.230, 41.840],
  ["M9", 287.480, 27.840], ["M9", 287.480, 31.340], ["M9", 287.480, 34.840], ["M9", 287.480, 38.340], ["M9", 287.480, 41.840],
  ["M9", 281.230, 127.840], ["M9", 281.230, 131.340], ["M9", 281.230, 134.840], ["M9", 281.230, 138.340], ["M9", 281.230, 141.840],
  ["M9", 287.480, 127.840], ["M9", 287.480, 131.340], ["M9", 287.480, 134.840], ["M9", 287.480, 138.340], ["M9", 287.480, 141.840],
  ["M9", 281.230, 227.840], ["M9", 281.230, 231.340], ["M9", 281.230, 234.840], ["M9", 281.230, 238.340], ["M9", 281.230, 241.840],
  ["M9", 287.480, 227.840], ["M9", 287.480, 231.340], ["M9", 287.480, 234.840], ["M9", 287.480, 238.340], ["M9", 287.480, 241.840],
  ["M9", 331.230, 77.840], ["M9", 331.230, 81.340], ["M9", 331.230, 84.840], ["M9", 331.230, 88.340], ["M9", 331.230, 91.840],
  ["M9", 337.480, 77.840], ["M9", 337.480, 81.340], ["M9", 337.480, 84.840], ["M9", 337.480, 88.340], ["M9", 337.480, 91.840],
  ["M9", 331.230, 177.840], ["M9", 331.230, 181.340], ["M9", 331.230, 184.840], ["M9", 331.230, 188.340], ["M9", 331.230, 191.840],
  ["M9", 337.480, 177.840], ["M9", 337.480, 181.340], ["M9", 337.480, 184.840], ["M9", 337.480, 188.340], ["M9", 337.480, 191.840],
  ["M9", 331.230, 277.840], ["M9", 331.230, 281.340], ["M9", 331.230, 284.840], ["M9", 331.230, 288.340], ["M9", 331.230, 291.840],
  ["M9", 337.480, 277.840], ["M9", 337.480, 281.340], ["M9", 337.480, 284.840], ["M9", 337.480, 288.340], ["M9", 337.480, 291.840],
  ["M9", 381.230, 27.840], ["M9", 381.230, 31.340], ["M9", 381.230, 34.840], ["M9", 381.230, 38.340], ["M9", 381.230, 41.840],
  ["M9", 387.480, 27.840], ["M9", 387.480, 31.340], ["M9", 387.480, 34.840], ["M9", 387.480, 38.340], ["M9", 387.480, 41.840],
  ["M9", 381.230, 127.840], ["M9", 381.230, 131.340], ["M9", 381.230, 134.840], ["M9", 381.230, 138.340], ["M9", 381.230, 141.840],
  ["M9", 387.480, 127.840], ["M9", 387.480, 131.340], ["M9", 387.480, 134.840], ["M9", 387.480, 138.340], ["M9", 387.480, 141.840],
  ["M9", 381.230, 227.840], ["M9", 381.230, 231.340], ["M9", 381.230, 234.840], ["M9", 381.230, 238.340], ["M9", 381.230, 241.840],
  ["M9", 387.480, 227.840], ["M9", 387.480, 231.340], ["M9", 387.480, 234.840], ["M9", 387.480, 238.340], ["M9", 387.480, 241.840],
]

# Design review cases brought back in the top
[[fault]]
patch = "tests/faults/dr3_fill_drops_other_tag.patch"
fails = "bench:run/test=cache"

[[fault]]
patch = "tests/faults/dr4_merge_in_fill_cycle.patch"
fails = "bench:run/test=cache"

[[fault]]
patch = "tests/faults/dr6_slot_freed_at_pop.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/dr7_fill_count_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/dr8_access_kept_through_core_reset.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/dr15_fill_replays_owner.patch"
fails = "bench:run/test=cache"

[[fault]]
patch = "tests/faults/dr16_reset_asserts_off_edge.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/dr17_cache_valid_after_bist.patch"
fails = "bench:run/test=bist"

# Round-robin order of the ready bins
[[fault]]
patch = "tests/faults/ready_pick_takes_bin_17.patch"
fails = "bench:run/test=age"

# Clock gate whose gated clock rises on the falling edge
[[fault]]
patch = "tests/faults/stamp_gate_clock_inverted.patch"
fails = "bench:run/test=bins"

# First accesses after the resets
[[fault]]
patch = "tests/faults/reset_dealer_power_only.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/reset_ring_node_unsynchronized.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/reset_cache_kept_through_core_reset.patch"
fails = "bench:run/test=core_reset"

# Ring node at the edges of the resets
[[fault]]
patch = "tests/faults/ring_packet_taken_in_ring_reset.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/core_access_ended_on_flag.patch"
fails = "bench:run/test=ring"
