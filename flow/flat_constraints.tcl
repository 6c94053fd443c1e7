# Port budgets of the top alone

source flow/setup.tcl
set corner $::env(CORNER)
set inputs $::env(INPUT_BUILD)

# Read the kit's cells, the SRAMs and the slice's timing view of this corner
# The top's sign-off reads the slice through this view, so the slice's registers are no sinks of the top's clocks.
puts "flat: constraints of $::env(MODE) at the $corner corner, top alone"
read_libraries $corner
read_liberty $inputs/rtu_slice/rtu_slice_$corner.lib
read_verilog $inputs/rtu/final.v
link_design rtu
read_spef $inputs/rtu/final_$corner.spef

# Read the mode's constraints against the top's routed tree
# Each port budget then counts from the top register nearest the mean clock arrival of the top's own registers,
# as in the top's sign-off, or from the clock's edge where a clock reaches no register of the top.
set ::clock_tree_built 1
puts "flat: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "flat: constraints read"
set_propagated_clock [all_clocks]

# Write the constraints with each reference register by name, for the flat session
write_sdc $build/constraints.sdc
puts "flat: wrote $build/constraints.sdc"
