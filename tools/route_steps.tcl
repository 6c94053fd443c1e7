# Steps of the layout tool after placement

# Build the clock trees from the given buffers within a skew limit, in ps
proc build_clock_trees {buffers max_skew max_slew} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew -max_slew $max_slew
}

# Even out the standing trees, after cells were hung on them by hand
proc even_clock_trees {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Count the router's violations as they stand, and list them in a report
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Keep the repairs to the limits that the constraints and libraries set
# Left on, they also buffer nets that switching neighbours could throw, wires over the slices above all, which no
# limit asks for: at the top that took 10,000 buffers at global route.
proc keep_repairs_to_limits {} {
    set_signoff_parts -noise_cures 0
}

# Repair setup and hold on the extracted wires of the routed design, and route what changed on M2 to top_layer
# With to_margin set, hold repair pads only the ends that miss the margin, and those only up to it. Slew and load
# repair keeps slew_margin percent of each slew limit in hand.
proc repair_on_routes {rules top_layer setup_margin hold_margin {to_margin 0}} {
    set hold_args [expr {$to_margin ? [list -hold_args -hold_missed_only] : {}}]
    set design_args [expr {$::slew_margin ? [list -design_args [list -slew_margin $::slew_margin]] : {}}]
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer] \
        -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_args {*}$design_args
}

# Repair hold up to the margin, at the ends that miss it alone
# Left to itself, hold repair also pads ends that meet the margin: on the top's global routes that took 3,601 hold
# buffers where the ends that missed it needed 1,376.
proc repair_hold_to_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair setup and hold in one, hold up to the margin at the ends that miss it alone
proc repair_hold_with_setup {setup_margin hold_margin} {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
}

# Have estimates foretell extraction by the given rules
proc estimate_from_rules {rules} {
    set_extraction_rules_file $rules
    set_estimate_model forecast
}

# Try an edit and keep it or take it back, wires and all
proc begin_try {} {
    begin_trial
}
proc end_try {keep} {
    end_trial [expr {$keep ? "-keep" : "-undo"}]
}
