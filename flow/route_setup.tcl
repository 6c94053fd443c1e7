# Settings of the stages after placement

set reports $build/reports
file mkdir $reports

source_layout_steps

# Settings of each level after placement
# Delay cells serve hold repair alone, and hold is repaired to the margin and no further, only at the ends that miss
# it. The margins are those that the plan derives: no hold repair at the tree, where the data wires are not yet known,
# then 15 ps at the top and 10 ps at the slice on global routes, and 10 ps on extracted wires. At 15 ps the slice's
# global routes buffered 1,000 of its 1,792 scan links between clock leaves, at 10 ps 481 (run R21, trials 7 and 8),
# and the last repair on extracted wires takes the few that 10 ps leaves short. The slice's last repair aims setup at
# the slack of its release 1.1 layout. At the top the slices' clock pins are balanced against the top's registers,
# and the inputs that the flat unit times closer than the top get an allowance.
set delay_cells_for_setup 0
set hold_to_margin 1
if {$level eq "rtu"} {
    set hold_margins {groute 15 droute 10}
    set setup_margins {cts 10 groute 5 droute 5}
} else {
    set hold_margins {groute 10 droute 10}
    set setup_margins {cts 10 groute 5 droute 80}
}
set balance_blocks [expr {$level eq "rtu"}]
set slice_output_allowance [expr {$level eq "rtu" ? 0.08 : 0}]
set port_hold_allowances {}
if {$level eq "rtu"} {
    set port_hold_allowances {
        {res_* nf_arready nf_rvalid nf_rdata* nf_rid* nf_rresp* nf_rlast ray_valid ray_data* ret_ready} 20
        ring_in_* 10
    }
}

# Time hold at the functional inputs as the flat unit does
# The flat unit counts the port budgets from the mean clock arrival over all registers, nine in ten of them in the
# slices, and from a register that shares little of the tree with the top's port registers, so its input ends keep
# 14 ps (at most 18 ps) less hold slack than the top alone at FF (R18, trial 3). The stages give the inputs an earlier
# minimum arrival than the constraints do. Sign-off reads the constraints as they are. Without an allowance the
# flat unit kept 2 to 8 ps at ring_in_, ray_, ret_ready and nf_ inputs other than nf_rdata (run R21). The ring inputs
# get less than the others, since their budget is half the period and their hold delay stands on their setup paths:
# with 20 ps there they set the top's least setup slack in run R20.
proc allow_for_flat_ports {} {
    foreach {pattern allowance} $::port_hold_allowances {
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$allowance}] -add_delay [get_ports $pattern]
    }
    allow_for_slice_outputs
}

# Time hold out of the slices as sign-off does
# Sign-off times the top's core tree up to 18 ps later at FF than the flow does, mostly on three long trunk nets,
# while the slices' pins are clocked alike in both. Ends that start at a slice output then kept 13.6 ps less hold
# slack at sign-off than in the flow at the median, 17.8 ps at one in twenty, and a few failed there, while ends
# between the top's own registers, whose launch and capture share the tree, agreed within 1 ps at the median (run
# R21). The stages take the slices' own delays 8% earlier for hold, about 17 ps at FF.
proc allow_for_slice_outputs {} {
    if {!$::slice_output_allowance} return
    set_timing_derate -early -cell_delay [expr {0.95 - $::slice_output_allowance}] [get_cells u_slice*]
}

# Open the checkpoint of the stage before at both corners, with the constraints of all modes
# Behind the tree the port budgets count from the mean clock arrival at the registers, which the constraints find
# once clock_tree_built is set.
proc open_stage_corners {name {clocks_built 1}} {
    global level
    open_stage $name {slow fast}
    keep_repairs_to_limits
    set ::clock_tree_built $clocks_built
    read_sdc $::env(SDC_FILE)
    if {$clocks_built} {
        set_propagated_clock [all_clocks]
        allow_for_flat_ports
    }
    set_wire_models
    bar_cells
    if {$::delay_cells_for_setup} {
        free_delay_cells
    }
    if {$level eq "rtu"} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    } else {
        set_routing_layers -signal M2-M6 -clock M4-M6
    }
}

# Free the delay cells, or bar them again
proc free_delay_cells {} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
proc bar_delay_cells {} {
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Repair hold alone, to the margin and no further, with the delay cells free for it
# Setup repair that may take them sizes slow repeaters down to delay cells on paths that meet, which pads hold far
# past any margin: 3,206 of the top's repeaters and port buffers became delay cells in run R17's tree stage.
proc repair_hold {margin} {
    free_delay_cells
    repair_hold_to_margin $margin
    if {!$::delay_cells_for_setup} {
        bar_delay_cells
    }
}

# Estimate the wires and time the port budgets on them
# The budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read,
# so they are read again once the wires are estimated, and the estimate is made again for the loads they set.
proc estimate_wires {kind} {
    estimate_parasitics -$kind
    if {$::estimate_by_rules && $::clock_tree_built} {
        time_built_clocks
        estimate_parasitics -$kind
    }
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
    allow_for_flat_ports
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

# Clock arrivals at a clock pin of a hardened block at one corner: clock and insertion in ps, for each clock
# Each arrival is taken midway between early and late, from the clock's rising edge.
proc pin_clock_arrivals {pin corner} {
    set found {}
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach {- name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $name] 0] waveform] 0]]
        lappend found $name [expr {($early + $late) / 2 - $rise}]
    }
    return $found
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
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::sram_masters} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![sta::is_clock $pin]} continue
            foreach corner {slow fast} {
                foreach {clock latency} [pin_clock_arrivals $pin $corner] {
                    puts $summary [format "clock %-9s %-4s at %s, insertion %.1f ps" $clock $corner [get_full_name $pin] $latency]
                }
            }
        }
    }
    close $summary
    foreach line [split [string trim [read [open $reports/${stage}_summary.rpt]]] \n] {
        puts "$stage: $line"
    }
}
