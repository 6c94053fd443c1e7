# Slice scan shift mode

# shift clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Hold test_mode and scan_en high, so that the clock multiplexer selects scan_clk and every flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set constraints [file dirname [info script]]
source $constraints/common.sdc

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set budget 2000

# scan chains
set_input_delay {*}$shift -max $budget [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max $budget [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# functional ports, which no flop reads while scan_en is 1
set functional_inputs [get_ports {rst_n res_* arr_* rel_* nhdr_* rq_pop hold_issue cfg_* bist_mode bist_start}]
set functional_outputs [get_ports {bnd_* slot_* nreq_* rq_valid rq_slot rq_status rq_t rq_prim bist_done bist_fail}]
set_input_delay {*}$shift -max $budget $functional_inputs
set_input_delay {*}$shift -min 0 $functional_inputs
set_output_delay {*}$shift -max $budget $functional_outputs
set_output_delay {*}$shift -min 0 $functional_outputs
