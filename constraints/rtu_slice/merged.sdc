# Slice in all modes at once

# core and shift clocks, on either side of the clock multiplexer
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# The multiplexer passes one clock at a time, so the two never time against each other.
set_clock_groups -physically_exclusive -group clk -group scan_clk

set constraints [file dirname [info script]]
source $constraints/common.sdc
source $constraints/core_ports.sdc

# ports on the shift clock too
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 2000 -add_delay [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 -add_delay [all_inputs -no_clocks]
set_output_delay {*}$shift -max 2000 -add_delay [all_outputs]
set_output_delay {*}$shift -min 0 -add_delay [all_outputs]

# clock multiplexer select
# Each mode file holds the select constant by case analysis, which this file leaves free. Its arcs are cut,
# because timed they would carry the test inputs onto every register's clock pin, and the gating checks at the
# multiplexer would ask for nanoseconds of delay on the select.
set_disable_timing -from A2 -to Y [get_cells -hierarchical *clock_mux.u_mux]
set_disable_timing -from B2 -to Y [get_cells -hierarchical *clock_mux.u_mux]
set_disable_inferred_clock_gating [get_cells -hierarchical *clock_mux.u_mux]

# test inputs
# Every mode holds scan_en and test_mode constant, and the tester changes them only while the clocks stand still,
# so their paths are cut. Timed, they would take hold buffers at every scan enable pin.
set_false_path -from [get_ports {scan_en test_mode}]
