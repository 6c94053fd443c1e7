# Top ports on the core clock

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# intersection unit: bundle beats, node broadcast and results
set_output_delay {*}$core -max 470 [get_ports bnd_*]
set_output_delay {*}$core -min 0 [get_ports bnd_*]
set_input_delay {*}$core -max 470 [get_ports res_*]
set_input_delay {*}$core -min 0 [get_ports res_*]

# L1 node fill
set_output_delay {*}$core -max 590 [get_ports {nf_arvalid nf_araddr nf_arid nf_rready}]
set_output_delay {*}$core -min 0 [get_ports {nf_arvalid nf_araddr nf_arid nf_rready}]
set_input_delay {*}$core -max 590 [get_ports {nf_arready nf_rvalid nf_rdata nf_rid nf_rresp nf_rlast}]
set_input_delay {*}$core -min 0 [get_ports {nf_arready nf_rvalid nf_rdata nf_rid nf_rresp nf_rlast}]

# shader core: rays in, retirements out
set_input_delay {*}$core -max 650 [get_ports {ray_valid ray_data ret_ready}]
set_input_delay {*}$core -min 0 [get_ports {ray_valid ray_data ret_ready}]
set_output_delay {*}$core -max 650 [get_ports {ray_ready ray_id ret_valid ret_status ret_id ret_t ret_prim}]
set_output_delay {*}$core -min 0 [get_ports {ray_ready ray_id ret_valid ret_status ret_id ret_t ret_prim}]

# scan chains of the slices and the top core, static in this mode
# scan_en = 0 holds every scan flop on its functional input, so nothing on these ports reaches a register here.
# The small budget leaves the period to the hold delay that the slices' chains need in shift, since they pass
# straight through the top. The ring chain's ports count from the clock of the ring registers instead.
set_input_delay {*}$core -max 100 [scan_bits scan_in 0 139]
set_input_delay {*}$core -min 0 [scan_bits scan_in 0 139]
set_output_delay {*}$core -max 100 [scan_bits scan_out 0 139]
set_output_delay {*}$core -min 0 [scan_bits scan_out 0 139]
