# Slice ports on the core clock

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set budget 450

# lane: bundle beats out, results in
set_output_delay {*}$core -max $budget [get_ports bnd_*]
set_output_delay {*}$core -min 0 [get_ports bnd_*]
set_input_delay {*}$core -max $budget [get_ports res_*]
set_input_delay {*}$core -min 0 [get_ports res_*]

# arrivals, slot offers and releases
set_input_delay {*}$core -max $budget [get_ports {arr_* rel_*}]
set_input_delay {*}$core -min 0 [get_ports {arr_* rel_*}]
set_output_delay {*}$core -max $budget [get_ports slot_*]
set_output_delay {*}$core -min 0 [get_ports slot_*]

# node requests and headers
set_output_delay {*}$core -max $budget [get_ports nreq_*]
set_output_delay {*}$core -min 0 [get_ports nreq_*]
set_input_delay {*}$core -max $budget [get_ports nhdr_*]
set_input_delay {*}$core -min 0 [get_ports nhdr_*]

# retirement queue
set_output_delay {*}$core -max $budget [get_ports {rq_valid rq_slot rq_status rq_t rq_prim}]
set_output_delay {*}$core -min 0 [get_ports {rq_valid rq_slot rq_status rq_t rq_prim}]
set_input_delay {*}$core -max $budget [get_ports rq_pop]
set_input_delay {*}$core -min 0 [get_ports rq_pop]

# control, configuration and reset
set_input_delay {*}$core -max $budget [get_ports {rst_n hold_issue cfg_*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n hold_issue cfg_*}]

# BIST
set_input_delay {*}$core -max $budget [get_ports {bist_mode bist_start}]
set_input_delay {*}$core -min 0 [get_ports {bist_mode bist_start}]
set_output_delay {*}$core -max $budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail}]

# scan chains, idle in this mode
set_input_delay {*}$core -max $budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
