# Slice abstract

source flow/setup.tcl
open_stage 6_place

# Read the constraints without driving cells
# The timing model would count the clock port's driving cell into every arc and hide hold at the top.
set ::timing_view 1
read_sdc $::env(SDC_FILE)
set_wire_models
estimate_parasitics -placement

# Write the block's outline, pins and obstructions, and its timing at the slow corner
write_abstract_lef -bloat_occupied_layers $build/rtu_slice.lef
write_timing_model -library_name rtu_slice_slow -cell_name rtu_slice $build/rtu_slice_slow.lib
puts "abstract: wrote $build/rtu_slice.lef and $build/rtu_slice_slow.lib"
