# Flat timing of the unit

source flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set inputs $::env(INPUT_BUILD)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set summary [open $build/summary.tsv w]

# Write one quantity of the summary
proc record {key value} {
    puts $::summary "$key\t$value"
    flush $::summary
}

# Name the slice that holds an instance or pin, or the top
proc partition {name} {
    if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} { return $slice }
    return top
}

# Collect the slack of each path end in a report, keeping the worst
proc report_ends {file} {
    set ends {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)(?: \(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> pin slack]} {
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
        }
    }
    close $handle
    return $ends
}

# Find the worst slack of the paths in a full report, or none
proc report_worst {file} {
    set handle [open $file]
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $handle]]
    close $handle
    set worst none
    foreach {- slack} $slacks {
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Read the number that ends a one-line report, such as "worst slack max 17.35"
proc report_value {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} $text -> value]} {
        error "flat: no value in $file: $text"
    }
    return $value
}

# Give the rising edge of a clock in the session's time unit
proc rise_edge {clock} {
    expr {[lindex [$clock waveform] 0] * [get_property $clock period] / [$clock period]}
}

# Read the kit's cells and the SRAMs of this corner
# LEVEL is not rtu in this session, so the slice's timing views stay unread and its routed netlist stands in.
puts "flat: $mode mode at the $corner corner"
read_libraries $corner

# Link the top with the four routed slices in place
read_verilog $inputs/rtu_slice/final.v
read_verilog $inputs/rtu/final.v
link_design rtu
foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        error "flat: $slice is not linked to the slice's netlist"
    }
}

# Count the leaf cells that no library describes
# Without LEF the link leaves such a cell as an empty box that no path crosses.
set cells [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set unbound 0
foreach cell $cells {
    if {[get_property $cell liberty_cell] eq "NULL"} { incr unbound }
}
record cells [llength $cells]
record unbound_cells $unbound
puts "flat: [llength $cells] leaf cells, $unbound without a library cell"

# Read the routed wires of the top, then those of the slice once for each copy
read_spef $inputs/rtu/final_$corner.spef
foreach slice $slices {
    read_spef -path $slice $inputs/rtu_slice/final_$corner.spef
}

# Count the drivers left without parasitics whose nets have loads
# Outputs that drive nothing, such as a full adder's unused carry, have no net in the SPEF and are harmless.
report_parasitic_annotation -report_unannotated > $build/parasitics.rpt
set handle [open $build/parasitics.rpt]
set unannotated {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend unannotated $name }
}
close $handle
set loaded 0
foreach name $unannotated {
    set driver [get_pins $name]
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads [llength [get_ports -quiet -of_objects $net]]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] ne $name} { incr loads }
    }
    if {$loads} {
        incr loaded
        puts "flat: $name drives a loaded net without parasitics"
    }
}
record unannotated_drivers [llength $unannotated]
record unannotated_loaded $loaded
puts "flat: [llength $unannotated] drivers without parasitics, $loaded of them loaded"

# Read the mode's constraints against the routed trees
# They come as the top alone resolved them, each port budget counting from a register of the top by name. Read
# straight from the mode's file, the budgets would count from the mean over every register of the unit.
set ::clock_tree_built 1
puts "flat: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "flat: constraints read"
set_propagated_clock [all_clocks]

# Record the registers that the port budgets count from, by clock
write_sdc $build/timed.sdc
set handle [open $build/timed.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set references {}
foreach line [split $text \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
set count 0
dict for {clock pins} $references {
    record reference.$clock [join [lsort [dict keys $pins]] " "]
    incr count [dict size $pins]
    puts "flat: port budgets on $clock count from [join [dict keys $pins] {, }]"
}
record references $count

# Report the worst slack, the total negative slack and the failing ends of setup and hold
foreach {check side} {setup max hold min} {
    report_worst_slack -$side -digits 4 > $build/${check}_worst.txt
    report_tns -$side -digits 4 > $build/${check}_tns.txt
    set worst [report_value $build/${check}_worst.txt]
    record $check.worst $worst
    record $check.tns [report_value $build/${check}_tns.txt]

    report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -no_line_splits \
        -format end -digits 4 > $build/${check}_failing.rpt
    set violations 0
    dict for {pin slack} [report_ends $build/${check}_failing.rpt] {
        if {$slack < 0} { incr violations }
    }
    record $check.violations $violations

    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $build/$check.rpt

    # Report the worst path that crosses a slice's edge
    report_checks -path_delay $side -through [get_pins -of_objects [get_cells $slices]] -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $build/${check}_boundary.rpt
    record $check.boundary [report_worst $build/${check}_boundary.rpt]
    puts "flat: $check worst $worst, $violations failing ends"
}

# Find the worst end of each partition among the registers' data pins, the clock gates' enables and the outputs
# The worst of them all must match the timer's own worst, or an end has been missed.
set ends [concat [all_registers -data_pins] [all_outputs]]
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    lappend ends [get_pins [get_full_name $gate]/ENA]
}
record endpoints [llength $ends]
foreach {check side} {setup max hold min} {
    set worst {}
    foreach pin $ends {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || $slack > 1e20} continue
        set part [partition [get_full_name $pin]]
        if {![dict exists $worst $part] || $slack < [dict get $worst $part]} { dict set worst $part $slack }
    }
    set lowest none
    dict for {part slack} $worst {
        record $check.worst.$part [format %.4f $slack]
        if {$lowest eq "none" || $slack < $lowest} { set lowest $slack }
    }
    record $check.ends_worst [expr {$lowest eq "none" ? "none" : [format %.4f $lowest]}]
}

# Find the worst slack of the paths from each group of inputs
# The top's layout stages give an earlier minimum arrival to the groups whose hold here falls short of the top's own.
set input_groups {
    res {res_*}
    nf_rdata {nf_rdata*}
    nf_control {nf_arready nf_rvalid nf_rid* nf_rresp* nf_rlast}
    ray {ray_valid ray_data*}
    ret_ready {ret_ready}
    ring_in {ring_in_*}
    scan_in {scan_in*}
}
foreach {group patterns} $input_groups {
    set ports [get_ports -quiet $patterns]
    foreach {check side} {setup max hold min} {
        set slack none
        if {[llength $ports]} {
            set path [lindex [find_timing_paths -from $ports -path_delay $side] 0]
            if {$path ne ""} { set slack [format %.4f [get_property $path slack]] }
        }
        record $check.from.$group $slack
    }
}

# Measure the shift clocks' arrival at every scan flop
# The spread is taken twice: between the early and late arrivals under the derates, and between the arrivals
# midway between early and late with the derates removed, which is the tree's own skew.
set clocks [get_clocks -quiet scan_clk*]
if {[llength $clocks]} {
    set flops [get_cells -hierarchical * -filter "ref_name =~ SDF*"]
    set clock_pins [get_pins -of_objects $flops -filter "is_register_clock == 1"]
    record scan_flops [llength $flops]
    record scan_clock_pins [llength $clock_pins]

    foreach pass {derated nominal} {
        if {$pass eq "nominal"} { unset_timing_derate }
        set arrivals {}
        set stray 0
        foreach pin $clock_pins {
            set reaching [get_property $pin clocks]
            if {[llength $reaching] != 1} {
                incr stray
                continue
            }
            set clock [get_property [lindex $reaching 0] name]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            dict lappend arrivals $clock [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
        }
        record skew.$pass.stray_flops $stray

        foreach clock [lsort [dict keys $arrivals]] {
            set edge [rise_edge [get_clocks $clock]]
            set pins [dict get $arrivals $clock]
            if {$pass eq "derated"} {
                set earliest [lindex [lsort -real -index 1 $pins] 0 1]
                set latest [lindex [lsort -real -index 2 $pins] end 2]
                record skew.$clock.derated_spread [format %.4f [expr {$latest - $earliest}]]
                continue
            }
            set sorted [lsort -real -index 3 $pins]
            set first [lindex $sorted 0]
            set last [lindex $sorted end]
            set counts {}
            foreach entry $pins { dict incr counts [partition [lindex $entry 0]] }
            record skew.$clock.flops [llength $pins]
            dict for {part count} $counts { record skew.$clock.flops.$part $count }
            record skew.$clock.earliest [format %.4f [expr {[lindex $first 3] - $edge}]]
            record skew.$clock.latest [format %.4f [expr {[lindex $last 3] - $edge}]]
            record skew.$clock.earliest_pin [lindex $first 0]
            record skew.$clock.latest_pin [lindex $last 0]
            set spread [expr {[lindex $last 3] - [lindex $first 3]}]
            record skew.$clock.spread [format %.4f $spread]
            puts "flat: $clock reaches [llength $pins] scan flops with a spread of [format %.1f $spread]"
        }
    }
}

record complete 1
close $summary
puts "flat: wrote $build/summary.tsv"
