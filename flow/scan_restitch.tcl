# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer a new link only where it is longer than 20 um
# A link buffer keeps the flop's functional net short. At 10 um, as at stitching, the leaf order buffered 451 of the
# slice's links, against 170 at 20 um, which cost 7 more hold buffers on the scan inputs (run R21, trials 9 and 10).
set link_limit 20.0
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[string map {VT ""} [lindex $flavors 0]]]

proc scan_is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_sinks {net} {
    expr {[llength [$net getITerms]] - ([net_driver $net] ne "NULL") + [llength [$net getBTerms]]}
}

# Cell that drives a pin, through repeaters
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![scan_is_repeater $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Scan inputs that a net reaches, through repeaters
# Timing repair may have put inverter pairs on a flop's QN net, and a link that ends inverted is refused.
proc scan_inputs {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {$inverted} {
                    error "restitch: [$inst getName] takes its scan input through an odd number of inverters"
                }
                lappend found $iterm
            } elseif {[scan_is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                set flip [string match INV* [[$inst getMaster] getName]]
                lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]
            }
        }
    }
    return $found
}

# Multiplexer at the root of the tree behind a clock pin, through the built tree and clock gates
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match {ICG*} [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[scan_is_repeater $inst]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^(.*)\.u_mux$} [$inst getName] -> mux]} {
            return $mux
        } else {
            return ""
        }
    }
    return ""
}

# Whether a flop takes its data from a flop of another tree, as a synchronizer's first stage does
proc scan_first_stage {flop} {
    set own [scan_clock_root [$flop findITerm CLK]]
    if {$own eq ""} {
        error "restitch: no clock root found behind [$flop getName]"
    }
    set source [scan_source [$flop findITerm D]]
    if {$source eq "NULL" || ![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} { return 0 }
    if {[[$source getMaster] findMTerm SI] eq "NULL"} { return 0 }
    expr {[scan_clock_root [$source findITerm CLK]] ne $own}
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
    lassign [scan_center $a] ax ay
    lassign [scan_center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc scan_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Crossings between leaves and wire along an order of flops
proc scan_measure {flops} {
    set crossings 0
    set wire 0
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        if {[scan_leaf $previous] ne [scan_leaf $flop]} { incr crossings }
        incr wire [scan_distance $previous $flop]
    }
    list $crossings $wire
}

# Read the chains as stitched
set chain_file [open $build/scan_chains.tsv]
set rows [dict create]
foreach line [split [read $chain_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] chain order name polarity
    dict lappend rows $chain [list $order $name $polarity]
}
close $chain_file
puts "restitch: [dict size $rows] chains read from $build/scan_chains.tsv"

estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

set totals {links 0 before 0 after 0 wire_before 0 wire_after 0 rewired 0 buffered 0 moved 0 swapped 0}
set orders {}
dict for {chain entries} $rows {
    set entries [lsort -integer -index 0 $entries]
    set names [lmap entry $entries { lindex $entry 1 }]
    if {[lsort -integer [lmap entry $entries { lindex $entry 0 }]] ne [lsearch -all $names *]} {
        error "restitch: chain $chain is not numbered from 0"
    }
    set scan_in [$block findBTerm [lindex $names 0]]
    set scan_out [$block findBTerm [lindex $names end]]
    if {![string match {scan_in*} [lindex $names 0]] || $scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "restitch: chain $chain does not run between its ports"
    }

    # Follow the chain in the database from its scan_in port
    # The chain file may hold the order of an earlier run of this stage already, so only its flops and polarities
    # are taken from it.
    set flops {}
    set net [$scan_in getNet]
    while {$net ne "NULL"} {
        set inputs [scan_inputs $net]
        if {![llength $inputs]} break
        if {[llength $inputs] > 1 || [llength $flops] >= [llength $names]} {
            error "restitch: chain $chain forks or loops at [$net getName]"
        }
        set flop [[lindex $inputs 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {![llength $flops] || [lsort [lmap flop $flops { $flop getName }]] ne [lsort [lrange $names 1 end-1]]} {
        error "restitch: chain $chain holds other flops in the database than in the chain file"
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # Find the pin of the scan_out path that the last flop drives
    # The walk stops below a repeater that also feeds functional loads, which must stay on the old flop.
    set tail NULL
    set net [$scan_out getNet]
    while {$net ne "NULL" && [scan_sinks $net] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![scan_is_repeater [$driver getInst]]} break
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
    }
    if {$tail eq "NULL" || [scan_source $tail] ne [lindex $flops end]} {
        error "restitch: [$scan_out getName] is not reached from [[lindex $flops end] getName] through repeaters alone"
    }

    # Group the flops by leaf, leaves in the order of their median position
    # A leaf can hold flops of both the outward and the return half of a chain, and its mean position then falls in
    # between, far from either. Within a leaf the flops are walked nearest first, from the end of the leaf before.
    set members [dict create]
    set positions [dict create]
    set position 0
    foreach flop $flops {
        set leaf [scan_leaf $flop]
        if {$leaf eq ""} {
            error "restitch: [$flop getName] has no clock net"
        }
        dict lappend members $leaf $flop
        dict lappend positions $leaf [incr position]
    }

    # Put the leaves of the first and the last flop at the ends, and the two flops where they were
    # The paths from scan_in and to scan_out are timed in functional mode against the port budgets, so they stay.
    set first_leaf [scan_leaf [lindex $flops 0]]
    set last_leaf [scan_leaf [lindex $flops end]]
    set keyed {}
    dict for {leaf group} $members {
        set middle [lindex [dict get $positions $leaf] [expr {[llength $group] / 2}]]
        if {$leaf eq $first_leaf} {
            set middle 0
        } elseif {$leaf eq $last_leaf} {
            set middle [expr {[llength $flops] + 1}]
        }
        lappend keyed [list $middle $group]
    }
    set order {}
    set current [lindex $flops 0]
    foreach entry [lsort -integer -index 0 $keyed] {
        set group [lindex $entry 1]
        while {[llength $group]} {
            set best 0
            set best_distance inf
            foreach flop $group index [lsearch -all $group *] {
                set distance [scan_distance $current $flop]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set current [lindex $group $best]
            lappend order $current
            set group [lreplace $group $best $best]
        }
    }
    set at [lsearch -exact $order [lindex $flops end]]
    set order [concat [lreplace $order $at $at] [list [lindex $flops end]]]

    # Keep a synchronizer's first stage off the end by swapping it with its neighbor
    if {[scan_first_stage [lindex $order end]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        dict incr totals swapped
        if {[scan_first_stage [lindex $order end]]} {
            error "restitch: chain $chain ends on two synchronizer first stages"
        }
    }

    lassign [scan_measure $flops] crossings wire
    dict incr totals links [expr {[llength $flops] - 1}]
    dict incr totals before $crossings
    dict incr totals wire_before $wire
    lassign [scan_measure $order] crossings wire
    dict incr totals after $crossings
    dict incr totals wire_after $wire

    # Join each flop whose predecessor changed to the predecessor's QN, through a buffer where the link is long
    # A link that stays keeps its wiring, link buffer included. The buffers of dropped links lose their loads and go
    # with the other loadless buffers.
    set before [dict create]
    foreach previous [concat HEAD [lrange $flops 0 end-1]] flop $flops {
        dict set before $flop $previous
    }
    set previous HEAD
    foreach flop $order {
        if {[dict get $before $flop] ne $previous} {
            if {$previous eq "HEAD"} {
                set net $head
            } else {
                set net [[$previous findITerm QN] getNet]
                if {[scan_distance $previous $flop] > $link_limit * $dbu} {
                    set link_buffer [odb::dbInst_create $block $link_master "scan_leaf_link_buffer_[dict get $totals buffered]"]
                    set link_net [odb::dbNet_create $block "scan_leaf_link_[dict get $totals buffered]"]
                    [$link_buffer findITerm A] connect $net
                    [$link_buffer findITerm Y] connect $link_net
                    lassign [$previous getLocation] x y
                    $link_buffer setLocation $x $y
                    $link_buffer setPlacementStatus PLACED
                    set net $link_net
                    dict incr totals buffered
                }
            }
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $net
            dict incr totals rewired
        }
        set previous $flop
    }

    # Hang the scan_out path on the new last flop and move its first cell beside it
    if {[lindex $order end] ne [lindex $flops end]} {
        set last [lindex $order end]
        $tail disconnect
        $tail connect [[$last findITerm QN] getNet]
        lassign [$last getLocation] x y
        [$tail getInst] setLocation $x $y
        [$tail getInst] setPlacementStatus PLACED
        dict incr totals moved
    }

    # Keep the polarity of each position, which the order does not change
    set report {}
    foreach entry $entries name [concat [list [lindex $names 0]] [lmap flop $order { $flop getName }] \
        [list [lindex $names end]]] {
        lassign $entry position - polarity
        lappend report "$chain\t$position\t$name\t$polarity"
    }
    lappend orders $chain $report
}

# Drop the link buffers left without loads and legalize the new ones
remove_loadless_buffers
global_connect
detailed_placement

# Write the chains in the new order
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "# chain\torder\tinstance\tpolarity"
foreach chain [lsort -integer [dict keys $orders]] {
    puts $chain_file [join [dict get $orders $chain] \n]
}
close $chain_file

# Report the crossings and what the new order costs
estimate_parasitics -placement
dict with totals {
    puts "restitch: $before of $links links between flops crossed clock leaves, $after do now"
    puts [format "restitch: %d links rewired, %d of them over %.1f um buffered, %d scan_out paths moved" \
        $rewired $buffered $link_limit $moved]
    puts [format "restitch: %.0f um between flops before, %.0f um after" \
        [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]
    puts "restitch: $swapped chains kept from ending on a synchronizer first stage"
}
puts [format "restitch: worst setup slack %.1f ps before, %.1f ps after" $setup_before [sta::worst_slack -max]]
puts [format "restitch: worst hold slack %.1f ps before, %.1f ps after" $hold_before [sta::worst_slack -min]]
