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
