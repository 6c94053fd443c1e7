# Top in all modes at once

# core and ring clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# shift clocks, a quarter period apart
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]

# The clock multiplexers pass the functional or the shift clocks, never both, so the two sets never time against each other.
set_clock_groups -physically_exclusive -group {clk ring_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

set constraints [file dirname [info script]]
source $constraints/common.sdc
source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc

# register ring and ring scan chain on the core clock, as in capture
set core [at_mean_arrival clk]
set ring_inputs [get_ports {ring_in_* scan_in[140]}]
set ring_outputs [get_ports {ring_out_* scan_out[140]}]
set_input_delay {*}$core -max 588 -add_delay [get_ports ring_in_*]
set_input_delay {*}$core -min 0 -add_delay [get_ports ring_in_*]
set_output_delay {*}$core -max 588 -add_delay [get_ports ring_out_*]
set_output_delay {*}$core -min 0 -add_delay [get_ports ring_out_*]
set_input_delay {*}$core -max 100 -add_delay [scan_bits scan_in 140 140]
set_input_delay {*}$core -min 0 -add_delay [scan_bits scan_in 140 140]
set_output_delay {*}$core -max 100 -add_delay [scan_bits scan_out 140 140]
set_output_delay {*}$core -min 0 -add_delay [scan_bits scan_out 140 140]

# The ring registers run on ring_clk, or on clk in capture, and their ports have a budget on each. A budget on one
# clock never applies to a register on the other, so those port paths are cut ahead of the crossing bounds.
set_false_path -from [get_clocks clk] -through $ring_inputs -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $ring_inputs -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $ring_outputs -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $ring_outputs -to [get_clocks clk]

# slice chains on their own phase
foreach slice {0 1 2 3} {
    set phase [at_mean_arrival scan_clk$slice]
    set first [expr {32 * $slice}]
    set last [expr {32 * $slice + 31}]
    set_input_delay {*}$phase -max 2000 -add_delay [scan_bits scan_in $first $last]
    set_input_delay {*}$phase -min 0 -add_delay [scan_bits scan_in $first $last]
    set_output_delay {*}$phase -max 2000 -add_delay [scan_bits scan_out $first $last]
    set_output_delay {*}$phase -min 0 -add_delay [scan_bits scan_out $first $last]
}

# every other port on the first phase
set phase [at_mean_arrival scan_clk0]
set_input_delay {*}$phase -max 2000 -add_delay [scan_bits scan_in 128 140]
set_input_delay {*}$phase -min 0 -add_delay [scan_bits scan_in 128 140]
set_output_delay {*}$phase -max 2000 -add_delay [scan_bits scan_out 128 140]
set_output_delay {*}$phase -min 0 -add_delay [scan_bits scan_out 128 140]
set functional_inputs [get_ports {res_* nf_arready nf_rvalid nf_rdata nf_rid nf_rresp nf_rlast ray_valid ray_data ret_ready ring_in_*}]
set functional_outputs [get_ports {bnd_* nf_arvalid nf_araddr nf_arid nf_rready ray_ready ray_id ret_valid ret_status ret_id ret_t ret_prim ring_out_*}]
set_input_delay {*}$phase -max 2000 -add_delay $functional_inputs
set_input_delay {*}$phase -min 0 -add_delay $functional_inputs
set_output_delay {*}$phase -max 2000 -add_delay $functional_outputs
set_output_delay {*}$phase -min 0 -add_delay $functional_outputs

# The tester changes scan_en and test_mode while the clocks stand still, so they count from the first phase's edge.
set_input_delay {*}$phase -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$phase -min 0 [get_ports {scan_en test_mode}]

# clock multiplexer selects
# Each mode file holds the selects constant by case analysis, which this file leaves free. Their arcs are cut,
# because timed they would carry the test inputs onto every register's clock pin, and the gating checks at the
# multiplexers would ask for nanoseconds of delay on the selects.
set_disable_timing -from A2 -to Y [get_cells -hierarchical *clock_mux.u_mux]
set_disable_timing -from B2 -to Y [get_cells -hierarchical *clock_mux.u_mux]
set_disable_inferred_clock_gating [get_cells -hierarchical *clock_mux.u_mux]

# test inputs
# Every mode holds scan_en and test_mode constant, and the tester changes them only while the clocks stand still,
# so their paths are cut. Timed, they would take hold buffers at every scan enable pin.
set_false_path -from [get_ports {scan_en test_mode}]
