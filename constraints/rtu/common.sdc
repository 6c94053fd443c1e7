# Top timing environment

# uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The node cache memories have a typical view only, so their own delays carry 10% each way.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# input drivers
# Timing views are written with timing_view set, because a driving cell adds its delay to every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# loads of the intersection unit, which abuts the south edge
set_load 4 [get_ports bnd_*]

# loads of the shader core and the L1, across the ray-tracing core
set_load 20 [get_ports {ray_ready ray_id ret_valid ret_status ret_id ret_t ret_prim nf_arvalid nf_araddr nf_arid nf_rready}]

# loads of the ring and scan outputs
set_load 10 [get_ports {ring_out_* scan_out*}]

# scan port bits, first to last
proc scan_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return [get_ports $bits]
}

# resets
# Both resets assert asynchronously and reach only the clear pins of their synchronizers, which release on the clock.
# Bound them by one core period and leave out hold, because the release is retimed inside the synchronizer.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# strap
# ring_node_id is tied at integration and never changes while the unit runs, so it gets a loose bound and no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_node_id]
set_false_path -hold -from [get_ports ring_node_id]
