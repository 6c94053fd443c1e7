# Clock arrivals and hold slack on estimated or extracted wires

source flow/setup.tcl
set stage $::env(STAGE)
set wires $::env(WIRES)
set out $::env(OUT)

# Take the wire values that WIRES names
# kit_*: the kit's fitted values, as the stages of release 1.0 used them; rules_*: estimates from the extraction
# rules; spef: the extracted files of the final stage. The suffix says what the estimate works from.
set estimate_by_rules [string match rules_* $wires]
source flow/route_setup.tcl
open_stage_corners $stage
switch -glob $wires {
    *_placement { estimate_parasitics -placement }
    *_global { estimate_parasitics -global_routing }
    spef {
        foreach corner {slow fast} {
            read_spef -corner $corner $build/final_$corner.spef
        }
    }
    default { error "estimate check: WIRES must be kit_placement, kit_global, rules_placement, rules_global or spef" }
}

# Write each register's clock arrival at both corners, midway between early and late
set file [open $out.arrivals.tsv w]
foreach clock {clk scan_clk0} {
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set row [list $clock [get_full_name $pin]]
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                lappend row [expr {($early + $late) / 2}]
            } else {
                lappend row -
            }
        }
        puts $file [join $row \t]
    }
}
close $file
puts "estimate check: wrote $out.arrivals.tsv"

# Write the hold and setup slack of every register data pin and block input, with the start of its worst hold path
set ends [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![sta::is_clock $pin]} { lappend ends $pin }
    }
}
set file [open $out.ends.tsv w]
foreach pin $ends {
    set start -
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path ne ""} {
        set start [get_full_name [get_property $path startpoint]]
    }
    puts $file "[get_full_name $pin]\t[get_property $pin slack_min]\t[get_property $pin slack_max]\t$start"
}
close $file
puts "estimate check: wrote $out.ends.tsv"
write_stage_summary estimate_[file tail $out]
