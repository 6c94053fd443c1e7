# Slice timing environment

# uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their own delays carry 10% each way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# input drivers
# Timing views are written with timing_view set, because a driving cell adds its delay to every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# The lane outputs of slices 1 and 3 cross the neighboring slice to the top's port registers, so they carry twice the load.
set_load 20 [get_ports bnd_*]

# loads of the center-facing outputs
set_load 10 [get_ports {slot_* nreq_* rq_valid rq_slot rq_status rq_t rq_prim bist_done bist_fail}]

# loads of the scan outputs
set_load 10 [get_ports scan_out*]
