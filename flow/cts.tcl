# Clock tree

source flow/setup.tcl
source flow/route_setup.tcl
open_stage_corners 6_place 0

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# They go back onto the register tree once it is built.
set sram_clocks {}
foreach inst [sram_instances] {
    set root NULL
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            set root [$iterm getNet]
            lappend iterms $iterm
            $iterm disconnect
        }
    }
    if {[llength $iterms]} {
        lappend sram_clocks [list $inst $root $iterms]
    }
}
puts "cts: [llength $sram_clocks] SRAMs taken off the tree"

# Build the trees of buffers alone, so that a buffer beside any leaf buffer passes the clock upright
# The skew limit leaves room within the 100 ps of a shift phase for the other level of the hierarchy.
set tag [string map {VT ""} [lindex $flavors 0]]
set tree_buffers [lmap size {4 6f 8 12f 16f 24} { string cat BUFx $size _ASAP7_75t_ $tag }]
set max_skew 40
estimate_parasitics -placement

# Bound the slew at the clock pins
# A leaf buffer of the slice's R10 tree reached three registers 14 um from the rest of its cluster, whose clock
# pins then saw 142 ps of slew at SS and 124 ps at TT, against the 60 ps that sign-off allows at TT.
set max_slew 60
build_clock_trees $tree_buffers $max_skew $max_slew
report_cts -out_file $reports/cts_tree.rpt

# Hang each SRAM on the register tree it came from, by a buffer beside the nearest leaf buffer
# The buffer shares the leaf buffer's input, so the SRAM is clocked with the registers of that leaf. A clock pin of an
# SRAM loads as much as 40 registers, which a leaf net could not take without slowing its edges.
# Leaves are found from the old net down through buffers, not behind clock gates.
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $name]} {
                set drives_registers 1
            }
        }
        if {$drives_registers && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set sram_buffer BUFx8_ASAP7_75t_$tag
set leaves_of {}
foreach entry $sram_clocks {
    lassign $entry inst root iterms
    set key [$root getName]
    if {![dict exists $leaves_of $key]} {
        dict set leaves_of $key [tree_leaves $root]
    }

    # Find the leaf buffer nearest the clock pin
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set parent $root
    set best_distance inf
    foreach leaf [dict get $leaves_of $key] {
        set driver [[net_driver $leaf] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set parent [[$driver findITerm A] getNet]
            set best_distance $distance
        }
    }

    # Put the SRAM behind its own buffer on the leaf buffer's input net
    foreach iterm $iterms {
        $iterm connect $parent
    }
    set pins [lmap iterm $iterms { get_pins [$inst getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $sram_buffer -load_pins $pins -buffer_name clkbuf_sram \
        -net_name clknet_sram -location [list [microns $pin_x] [microns $pin_y]]
    if {$parent eq $root} {
        puts "cts: [$inst getName] clocked from the root [$root getName], which drives no register leaf"
    } else {
        puts [format "cts: %s clocked from %s, leaf buffer %.1f um away" [$inst getName] [$parent getName] \
            [microns $best_distance]]
    }
}
global_connect
detailed_placement

# Time the built tree, even it out with the SRAMs on it and report it before repair
time_built_clocks
estimate_parasitics -placement
even_clock_trees $max_skew
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
write_stage_summary cts_tree

# Order the scan chains by clock leaf, now that the leaves are known
# A scan link between flops of two leaves sees the skew between them, which hold repair pays for with delay cells.
source flow/scan_restitch.tcl

# Repair setup at the slow corner and hold at both
repair_timing -setup_margin 10 -hold_margin [expr {5 + $hold_extra}]
remove_loadless_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 7_cts

# Report the worst paths, the limits and the summary
report_checks -path_delay max -group_path_count 30 -format end > $reports/cts_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end > $reports/cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
write_stage_summary cts
