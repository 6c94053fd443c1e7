# Ray traversal unit slice
include = "signoff/rtu_slice.limits.toml"
design = "designs/rtu_slice.json"

[files]
synth = "build/rtu_slice/1_synth.v"
def = "build/rtu_slice/final.def"
gds = "build/rtu_slice/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/rtu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rtu_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rtu_slice/mbist.sdc"]

# Every port on the core clock: the top's register and the wire to the slice edge take the rest of the period
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Every port on the shift clock in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Lane outputs of slices 1 and 3 cross the neighboring slice to the top's port registers
[[timing.port]]
name = ["bnd_*"]
load_ff = 20

# Every input from a mid-size buffer, and every other output to top logic across the channel
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memories: the kit's views, the project's models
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

# The top's memories, which the testbench simulates around the slice
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Header bits that the slice does not use
# The slice takes the hit mask and child order from the results, so the header's child valid mask and its
# reserved bits reach the slice only because the 32-bit header is passed whole.
[[allow]]
what = "unread_input"
names = ["nhdr_data[24]", "nhdr_data[25]", "nhdr_data[26]", "nhdr_data[27]", "nhdr_data[30]", "nhdr_data[31]"]
reason = "the child valid mask and reserved bits of the node header are read by the intersection unit, not the slice"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first global placement"

# Power over the full-bins window of the coherent workload
[power]
workload = "test=workload"
from_ns = "full_bins_start_ns"
to_ns = "full_bins_end_ns"
macro_mw = { fakeram_256x128 = 2.0, fakeram7_256x32 = 0.6, fakeregfile_64x64 = 0.7, fakeregfile_128x64 = 1.0 }

# Design review cases brought back in the slice
[[fault]]
patch = "tests/faults/dr1_free_bin_taken_twice.patch"
fails = "bench:run/test=bins"

[[fault]]
patch = "tests/faults/dr2_hit_without_node.patch"
fails = "bench:run/test=bins"

[[fault]]
patch = "tests/faults/dr5_close_lost_to_eviction.patch"
fails = "bench:run/test=age"

# Bin directory liveness and the write of the read cycle
[[fault]]
patch = "tests/faults/directory_live_by_open_bin.patch"
fails = "bench:run/test=bins"

[[fault]]
patch = "tests/faults/directory_read_row_in_write_cycle.patch"
fails = "bench:run/test=bins"
