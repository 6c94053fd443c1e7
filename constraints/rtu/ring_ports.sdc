# Top ring ports and ring crossings

source /opt/signoff/sdc.tcl
set ring [at_mean_arrival ring_clk]

# register ring, half the ring period
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# ring scan chain, static in this mode like the other chains
set_input_delay {*}$ring -max 100 [scan_bits scan_in 140 140]
set_input_delay {*}$ring -min 0 [scan_bits scan_in 140 140]
set_output_delay {*}$ring -max 100 [scan_bits scan_out 140 140]
set_output_delay {*}$ring -min 0 [scan_bits scan_out 140 140]

# ring and core handshake
# The request and acknowledge cross through two-flop synchronizers, and the address and data that go with them are held
# while the request is open. One core period bounds every path between the two clocks, so the held words settle before
# the synchronized request can act on them. Hold is left out, because the two clocks are asynchronous.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
