# Detailed route

source flow/setup.tcl
source flow/route_setup.tcl
open_stage_corners 8_groute

# Route along the global guides
if {$level eq "rtu"} {
    set top_layer M7
} else {
    set top_layer M6
}
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $reports/droute_drc.rpt -verbose 1

# Repair on the extracted wires and route the changes
# Hold was last repaired on the global routes, and fast-corner hold moves by up to 20 ps from them once extracted.
# Where estimates follow the rules, the port budgets are first timed on the global routes. The delay cells are freed,
# since this repair mends hold and setup in one.
if {$estimate_by_rules} {
    estimate_wires global_routing
}
free_delay_cells
repair_on_routes $platform/rcx_patterns.rules $top_layer [dict get $setup_margins droute] [dict get $hold_margins droute] \
    $hold_to_margin

# Count what the router left
set violations [count_route_violations $reports/droute_drc.rpt]
puts "droute: $violations violations left"

save_stage 9_droute

# Time the extracted wires, or the global routes where shorts leave no sound extraction
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "droute: no extraction ($message), timing on the global routes"
    estimate_parasitics -global_routing
} else {
    write_spef $build/9_droute.spef
    read_spef $build/9_droute.spef
}
report_checks -path_delay max -group_path_count 30 -format end > $reports/droute_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end > $reports/droute_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/droute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/droute_limits.rpt
write_stage_summary droute
