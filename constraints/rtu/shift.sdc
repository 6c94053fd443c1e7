# Top scan shift mode

# shift clocks, a quarter period apart
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]

# Hold test_mode and scan_en high, so that every clock multiplexer selects its shift clock and every flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops the core clock while it shifts. Hold clk low, because it still reaches the slices' own clock multiplexers.
set_case_analysis 0 [get_ports clk]

set constraints [file dirname [info script]]
source $constraints/common.sdc

source /opt/signoff/sdc.tcl

set budget 2000

# slice chains, each slice on its own phase
foreach slice {0 1 2 3} {
    set phase [at_mean_arrival scan_clk$slice]
    set first [expr {32 * $slice}]
    set last [expr {32 * $slice + 31}]
    set_input_delay {*}$phase -max $budget [scan_bits scan_in $first $last]
    set_input_delay {*}$phase -min 0 [scan_bits scan_in $first $last]
    set_output_delay {*}$phase -max $budget [scan_bits scan_out $first $last]
    set_output_delay {*}$phase -min 0 [scan_bits scan_out $first $last]
}

# top core and ring chains on the first phase
set phase [at_mean_arrival scan_clk0]
set_input_delay {*}$phase -max $budget [scan_bits scan_in 128 140]
set_input_delay {*}$phase -min 0 [scan_bits scan_in 128 140]
set_output_delay {*}$phase -max $budget [scan_bits scan_out 128 140]
set_output_delay {*}$phase -min 0 [scan_bits scan_out 128 140]

# scan enable
set_input_delay {*}$phase -max $budget [get_ports scan_en]
set_input_delay {*}$phase -min 0 [get_ports scan_en]

# functional ports on the first phase, which clocks every port register of the top
set functional_inputs [get_ports {res_* nf_arready nf_rvalid nf_rdata nf_rid nf_rresp nf_rlast ray_valid ray_data ret_ready ring_in_*}]
set functional_outputs [get_ports {bnd_* nf_arvalid nf_araddr nf_arid nf_rready ray_ready ray_id ret_valid ret_status ret_id ret_t ret_prim ring_out_*}]
set_input_delay {*}$phase -max $budget $functional_inputs
set_input_delay {*}$phase -min 0 $functional_inputs
set_output_delay {*}$phase -max $budget $functional_outputs
set_output_delay {*}$phase -min 0 $functional_outputs
