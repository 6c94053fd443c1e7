# Final database

source flow/setup.tcl
source flow/route_setup.tcl
open_stage_corners 9_droute

# Fill the gaps in the rows
# Fillers carry only the rails, so they go in after routing and need no wires.
set fillers {}
foreach flavor $flavors {
    set tag [string map {VT ""} $flavor]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the routing, the antennas and both supply nets
set violations [count_route_violations $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "final: $violations routing violations, $antennas antenna violations"

# Write the database, the layout and the netlist
save_stage final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# Extract the wires and write their parasitics for each corner
# The kit has one set of extraction rules, so the files differ only in name. Each corner gets its own for the top's
# flat timing, which reads one file a corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $build/final_$corner.spef
    puts "final: wrote $build/final_$corner.spef"
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}

# Report the worst paths, the limits and the summary
report_checks -path_delay max -group_path_count 30 -format end > $reports/final_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end > $reports/final_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_skew > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
write_stage_summary final
