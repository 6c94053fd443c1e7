# Slice abstract

source flow/setup.tcl
set corner $::env(CORNER)
open_stage 6_place $corner

# Read the constraints of all modes without driving cells
# The timing model would count the clock port's driving cell into every arc and hide hold at the top.
set ::timing_view 1
read_sdc $::env(SDC_FILE)
set_wire_models
estimate_parasitics -placement

# Write the timing of this corner alone
# A session holds one corner, because a view written with several loaded takes the slow clock-to-output.
write_timing_model -library_name rtu_slice_$corner -cell_name rtu_slice $build/rtu_slice_$corner.lib
puts "abstract: wrote $build/rtu_slice_$corner.lib"

# Write the outline, pins and obstructions once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/rtu_slice.lef
    puts "abstract: wrote $build/rtu_slice.lef"
}
