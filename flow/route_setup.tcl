# Settings of the stages after placement

set reports $build/reports
file mkdir $reports

# Steps that the layout tool does in its own way
if {![info exists ::env(ROUTE_STEPS)] || ![file exists $::env(ROUTE_STEPS)]} {
    error "stage: ROUTE_STEPS must name the layout tool's steps after placement"
}
source $::env(ROUTE_STEPS)

# Read the libraries of the slow (SS) and fast (FF) corners, each as its own timing corner
# The SRAMs have one view for every corner. The slice's view is that of the same corner.
proc read_corner_libraries {} {
    global platform flavors sram_masters build level
    define_corners slow fast
    foreach corner {slow fast} {
        set process [dict get {slow SS fast FF} $corner]
        foreach flavor $flavors {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner \
                    [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib.gz]] 0]
            }
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$master.lib
        }
        if {$level eq "rtu"} {
            read_liberty -corner $corner $build/../rtu_slice/rtu_slice_${corner}.lib
        }
    }
}

# Open the checkpoint of the stage before at both corners, with the constraints of all modes
# Behind the tree the port budgets count from the mean clock arrival at the registers, which the constraints find
# once clock_tree_built is set.
proc open_stage_corners {name {clocks_built 1}} {
    global build level
    puts "stage: reading $build/$name.odb"
    read_db $build/$name.odb
    keep_repairs_to_limits
    read_corner_libraries
    set ::clock_tree_built $clocks_built
    read_sdc $::env(SDC_FILE)
    if {$clocks_built} {
        set_propagated_clock [all_clocks]
    }
    exclude_test_inputs
    set_wire_models
    bar_cells

    # Free the delay cells for hold repair
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    if {$level eq "rtu"} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    } else {
        set_routing_layers -signal M2-M6 -clock M4-M6
    }
}

# Cut the select arcs of the clock multiplexers
# The selects are constants in every mode, but the merged constraints leave test_mode and scan_en free. Their input
# delays would then reach the registers' clock pins through the selects, and the gating checks would ask for
# nanoseconds of delay on them.
proc exclude_test_inputs {} {
    foreach mux [get_cells -hierarchical *clock_mux.u_mux] {
        set_disable_timing -from A2 -to Y $mux
        set_disable_timing -from B2 -to Y $mux
    }
    set_disable_inferred_clock_gating [get_cells -hierarchical *clock_mux.u_mux]

    # The test inputs change only while the clocks stand still, and every mode holds them constant, so their paths
    # are left out. Timed, they would take hold buffers at every scan enable pin.
    set_false_path -from [get_ports {scan_en test_mode}]
}

# Time the clocks as built, once the tree stands
# The constraints are read again for the port budgets. The port delays of the first reading go first, since those
# added with -add_delay would stay beside the new ones.
proc time_built_clocks {} {
    set ::clock_tree_built 1
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Clock arrival at the rising-edge registers of one clock at one corner: {count least mean most} in ps
# Each arrival is taken midway between early and late, as the port budgets take it. Macros are left out.
proc clock_arrivals {clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} { return {0 0 0 0} }
    list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# Write a stage's summary: cells, area, utilization, slack at each corner and the clock arrivals
# Taps count into the area and utilization, not into the cells. Fillers count nowhere.
proc write_stage_summary {stage} {
    global reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set buffers 0
    set clock_cells 0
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
        if {[string match FILLER* $name]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $name]} continue
        incr cells
        if {[regexp {^(BUF|HB|CKINV|INV)} $name]} {
            incr buffers
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    incr clock_cells
                }
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary [format "cells            %d" $cells]
    puts $summary [format "buffers          %d, %d of them in clock trees" $buffers $clock_cells]
    puts $summary [format "cell area        %.1f um2" $cell_area]
    puts $summary [format "macro area       %.1f um2" $macro_area]
    puts $summary [format "utilization      %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    foreach corner {slow fast} {
        puts $summary [format "setup %-4s       %.1f ps (total %.1f ps)" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
        puts $summary [format "hold %-4s        %.1f ps (total %.1f ps)" $corner \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    foreach clock [lmap object [all_clocks] { get_name $object }] {
        foreach corner {slow fast} {
            lassign [clock_arrivals $clock $corner] count least mean most
            if {!$count} continue
            puts $summary [format "clock %-9s %-4s %5d registers, insertion %.1f ps (%.1f to %.1f), spread %.1f ps" \
                $clock $corner $count $mean $least $most [expr {$most - $least}]]
        }
    }
    close $summary
    foreach line [split [string trim [read [open $reports/${stage}_summary.rpt]]] \n] {
        puts "$stage: $line"
    }
}
