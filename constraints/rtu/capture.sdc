# Top scan capture mode

# core clock
create_clock -name clk -period 1176 [get_ports clk]

# Hold test_mode high and scan_en low, so that the core and the ring registers all capture on the core clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The shift clocks stand still outside shift. Hold them low, because they also reach the slices' own clock multiplexers.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

set constraints [file dirname [info script]]
source $constraints/common.sdc
source $constraints/core_ports.sdc

# register ring, half the core period, since its registers run on clk here
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 588 [get_ports ring_in_*]
set_input_delay {*}$core -min 0 [get_ports ring_in_*]
set_output_delay {*}$core -max 588 [get_ports ring_out_*]
set_output_delay {*}$core -min 0 [get_ports ring_out_*]

# ring scan chain on clk too, static in this mode like the other chains
set_input_delay {*}$core -max 100 [scan_bits scan_in 140 140]
set_input_delay {*}$core -min 0 [scan_bits scan_in 140 140]
set_output_delay {*}$core -max 100 [scan_bits scan_out 140 140]
set_output_delay {*}$core -min 0 [scan_bits scan_out 140 140]
