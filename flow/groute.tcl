# Global route

source flow/setup.tcl
source flow/route_setup.tcl
open_stage_corners 7_cts

# Leave a quarter of each signal layer's tracks to the detailed router
if {$level eq "rtu"} {
    set_global_routing_layer_adjustment M2-M7 0.25
} else {
    set_global_routing_layer_adjustment M2-M6 0.25
}

# Route
global_route -guide_file $build/route.guide -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_wires global_routing
write_stage_summary groute_first

# Repair on the routed wires and update the routes of what changed
global_route -start_incremental
repair_design -slew_margin $slew_margin

# Repair setup and hold, hold up to the margin
# At the top setup is repaired first, then hold alone, then setup again, since hold repair may slow a net that also
# carries late paths. At the slice a repair of setup alone was taken back on the global routes (run R21, trial 6:
# timed in full it ended 66 ps worse than it began), while one repair of both closes it, as in release 1.1. There the
# delay cells are free for the setup part too.
if {$level eq "rtu"} {
    repair_timing -setup -setup_margin [dict get $setup_margins groute]
    repair_hold [dict get $hold_margins groute]
    repair_timing -setup -setup_margin [dict get $setup_margins groute]
} else {
    free_delay_cells
    repair_hold_with_setup [dict get $setup_margins groute] [dict get $hold_margins groute]
    bar_delay_cells
}
detailed_placement
global_route -end_incremental -guide_file $build/route.guide -congestion_report_file $reports/groute_congestion.rpt
estimate_wires global_routing

# Repair antennas with metal bridges, since the kit has no diode cell
set antennas [check_antennas -report_file $reports/groute_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $reports/groute_antennas.rpt]
}
puts "groute: $antennas antenna violations"

check_placement -verbose
save_stage 8_groute

# Report the worst paths, the limits and the summary
report_checks -path_delay max -group_path_count 30 -format end > $reports/groute_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end > $reports/groute_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
write_stage_summary groute
