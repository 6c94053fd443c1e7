# Placement

source flow/setup.tcl
source_layout_steps
open_stage 5_pdn

# Read the constraints of all modes at once, so that the paths of the test modes weigh in placement too
read_sdc $::env(SDC_FILE)

# Place the slice on the kit's wire values, as release 1.1 did
# On estimates from the extraction rules its placement took 215 fewer cells, but the tree built on it spread the
# registers over 35 to 42 ps at FF instead of 19 ps once routed (run R21, trials 1 and 2).
if {$level eq "rtu_slice"} {
    set estimate_by_rules 0
}
set_wire_models
bar_cells

# Signal layers of the level
if {$level eq "rtu"} {
    set_routing_layers -signal M2-M7
} else {
    set_routing_layers -signal M2-M6
}

# Place and stitch the scan chains by location
set density 0.60
global_placement -timing_driven -density $density
source flow/scan_stitch.tcl

# Put a buffer on every port, as sign-off asks of every port that switches
# This waits for the chains, since the scan ports are unconnected or tied low until they are stitched.
set tag [string map {VT ""} [lindex $flavors 0]]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_$tag

# Repair and legalize
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Size up the cells of paths that the chains' extra loads slowed, back to the slack before stitching
repair_timing -setup -sequence size -few_cells -setup_margin $slack_before
remove_loadless_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 6_place
write_def $build/6_place.def
write_verilog -remove_cells {TAPCELL*} $build/6_place.v

# Report the worst paths and the limits
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 30 -format end > $reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/place_limits.rpt

# Summarize cells, area and timing
# Taps count into the area and utilization, not into the cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set cells 0
set flops 0
set gates 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
        dict incr counts $flavor
    }
    if {[regexp {^(SDF|DFF)} $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]

set summary [open $reports/place_summary.rpt w]
puts $summary [format "outline          %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "cells            %d" $cells]
puts $summary [format "flip-flops       %d" $flops]
puts $summary [format "clock gates      %d" $gates]
puts $summary [format "taps             %d" $taps]
puts $summary [format "cell area        %.1f um2" $cell_area]
puts $summary [format "macro area       %.1f um2" $macro_area]
puts $summary [format "utilization      %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach flavor [lsort -unique [concat {L R SL} [dict keys $counts]]] {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    puts $summary [format "flavor %-4s      %d (%.1f %%)" ${flavor}VT $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "worst slack      %.1f ps" [sta::worst_slack -max]]
puts $summary [format "total negative   %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold slack       %.1f ps" [sta::worst_slack -min]]
close $summary

if {[info exists ::env(PLACE_REPORT_HOOK)] && $::env(PLACE_REPORT_HOOK) ne ""} {
    source $::env(PLACE_REPORT_HOOK)
}
foreach line [split [string trim [read [open $reports/place_summary.rpt]]] \n] {
    puts "place: $line"
}
