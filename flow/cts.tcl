# Clock tree

source flow/setup.tcl
source flow/route_setup.tcl

# Build and time the slice's tree on the kit's wire values, as release 1.1 did
# Once the extraction rules were read, the tree builder gave the slice 424 to 530 buffers instead of 590, and its
# registers spread over 32 to 42 ps at FF instead of 19 ps (run R21, trials 1 to 4), which hold repair paid for.
if {$level eq "rtu_slice"} {
    set estimate_by_rules 0
}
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

# Time the built tree and even it out with the SRAMs on it
time_built_clocks
estimate_wires placement
even_clock_trees $max_skew

# Clock each slice with the top's registers
# A slice's view times its pins from its clock pin, and its registers stand behind that pin by their own insertion,
# which the slice's final summary gives at each corner. R17's tree clocked slices 0 and 2 about 20 ps ahead of the
# top's registers at SS and FF, and hold repair paid for that on every path out of them. A buffer at the pin of such
# a slice, of the size that leaves the least error at both corners, closes the gap where that gains 3 ps or more.
# The functional clock pins aim at the top's mean arrival. Slice 0's shift clock shares phase 0 with the top, so
# its pin aims at the least spread of that phase, the top's registers and the slice's together. A buffer adds delay
# at both corners in proportion, so a gap that differs much between them stays, and a slice that is clocked late is
# reported and left as it is.
proc block_insertion {clock corner} {
    set file [open $::build/../rtu_slice/reports/final_summary.rpt]
    set text [read $file]
    close $file
    set number {([0-9.]+)}
    if {![regexp "clock $clock +$corner +\\d+ registers, insertion $number ps \\($number to $number\\)" $text -> \
        mean least most]} {
        error "cts: the slice's final summary gives no insertion of $clock at $corner"
    }
    list $mean $least $most
}

# Error of a slice's clock pin at each corner: how early the slice's mean stands against the top's mean, or for a
# shift pin how far the phase spreads beyond the top's own registers
proc block_clock_error {pin top_clock block_clock} {
    set errors {}
    foreach corner {slow fast} {
        lassign [clock_arrivals $top_clock $corner] count least mean most
        set arrival [dict get [pin_clock_arrivals [get_pins $pin] $corner] $top_clock]
        lassign [block_insertion $block_clock $corner] block_mean block_least block_most
        if {$top_clock eq "clk"} {
            dict set errors $corner [expr {$mean - $block_mean - $arrival}]
        } else {
            set union [expr {max($most, $arrival + $block_most) - min($least, $arrival + $block_least)}]
            dict set errors $corner [expr {$union - ($most - $least)}]
        }
    }
    return $errors
}

proc largest_error {errors} {
    tcl::mathfunc::max {*}[lmap value [dict values $errors] { expr {abs($value)} }]
}

if {$balance_blocks} {
    set balance_cells [lmap size {2 3 4 6f 8} { string cat BUFx $size _ASAP7_75t_ $tag }]
    set block_pins [list u_slice0/scan_clk scan_clk0 scan_clk]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        lappend block_pins $slice/clk clk clk
    }
    foreach {pin top_clock block_clock} $block_pins {
        set errors [block_clock_error $pin $top_clock $block_clock]
        set error [largest_error $errors]
        puts [format "cts: %s %.1f ps off at SS, %.1f ps at FF against the top's %s registers" $pin \
            [dict get $errors slow] [dict get $errors fast] $top_clock]
        if {max([dict get $errors slow], [dict get $errors fast]) < 5} continue

        # Try each buffer size and keep the best
        set iterm [[ord::get_db_block] findITerm $pin]
        set box [$iterm getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set best ""
        foreach cell $balance_cells {
            begin_try
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name clkbuf_block -net_name clknet_block \
                -location $location
            estimate_parasitics -placement
            set after [block_clock_error $pin $top_clock $block_clock]
            end_try 0
            puts [format "cts: %s behind %s would be %.1f ps off at SS, %.1f ps at FF" $pin $cell \
                [dict get $after slow] [dict get $after fast]]
            if {[largest_error $after] < $error - 3} {
                set best $cell
                set error [largest_error $after]
            }
        }
        if {$best ne ""} {
            insert_buffer -buffer_cell $best -load_pins [get_pins $pin] -buffer_name clkbuf_block -net_name clknet_block \
                -location $location
            estimate_parasitics -placement
            set after [block_clock_error $pin $top_clock $block_clock]
            puts [format "cts: %s behind %s, now %.1f ps off at SS, %.1f ps at FF" $pin $best \
                [dict get $after slow] [dict get $after fast]]
        }
    }
    detailed_placement
    estimate_wires placement
}
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
write_stage_summary cts_tree

# Order the scan chains by clock leaf, now that the leaves are known
# A scan link between flops of two leaves sees the skew between them, which hold repair pays for with delay cells.
source flow/scan_restitch.tcl

# Repair setup at the slow corner, and no hold yet
repair_timing -setup -setup_margin [dict get $setup_margins cts]
remove_loadless_buffers
detailed_placement
check_placement -verbose
estimate_wires placement

save_stage 7_cts

# Report the worst paths, the limits and the summary
report_checks -path_delay max -group_path_count 30 -format end > $reports/cts_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end > $reports/cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
write_stage_summary cts
