# Scan chain stitching

# Chains of each clock tree, named by the clock multiplexer at its root
# The top's slice chains pass through the slices and take no flop of the top.
if {$level eq "rtu"} {
    set tree_chains {u_core_clock_mux {128 139} u_ring_clock_mux {140 140}}
} else {
    set tree_chains {u_clock_mux {0 31}}
}
set chain_limit 450

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Whether a master only passes a signal on, or stores it
proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}
proc is_flop {master} {
    regexp {^(SDF|DFF)} [$master getName]
}

# Root of the clock tree behind a clock pin: the multiplexer that selects its clock
# The walk goes up through clock gates and repeaters.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match {ICG*} [$master getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_repeater $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^(.*)\.u_mux$} [$inst getName] -> mux]} {
            return $mux
        } else {
            return ""
        }
    }
    return ""
}

# Flop behind the data pin of a flop, through repeaters, or NULL
proc data_source {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_flop $master]} { return $inst }
        if {![is_repeater $master]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Center of an instance or port in database units
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Sort the scan flops into their clock trees
# Flops without SI, the reset synchronizers' asynchronous stages among them, stay off the chains.
set tree_flops [dict create]
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    if {[$master findMTerm SI] eq "NULL"} {
        if {[$master findMTerm D] ne "NULL"} { lappend loose [$inst getName] }
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $tree_chains $root]} {
        error "scan: [$inst getName] is clocked from no known tree ([expr {$root eq "" ? "none" : $root}])"
    }
    dict lappend tree_flops $root $inst
}
puts "scan: [llength $loose] flops without a scan input stay off the chains"

# Find the synchronizers' first stages, which take their data from a flop of another tree
set first_stages {}
dict for {root flops} $tree_flops {
    foreach flop $flops {
        set source [data_source $flop]
        if {$source eq "NULL" || [[$source getMaster] findMTerm SI] eq "NULL"} continue
        if {[clock_root [$source findITerm CLK]] ne $root} {
            lappend first_stages [$flop getName]
        }
    }
}
puts "scan: [llength $first_stages] synchronizer first stages, kept from the chain ends"

# Measure the slack before the chains are stitched
estimate_parasitics -placement
set slack_before [sta::worst_slack -max]

# Cut each tree into chains that fan out from its ports
# Each chain takes a sector of the die as seen from the ports, runs out along one half of it and back along
# the other, so that its first and last flops stand near the ports. The scan ports are timed in functional
# mode too, and the top adds its own wires to theirs.
set chains {}
dict for {root flops} $tree_flops {
    lassign [dict get $tree_chains $root] first last
    set count [expr {$last - $first + 1}]
    set total [llength $flops]
    if {$total > $count * $chain_limit} {
        error "scan: $total flops of $root need more than $count chains of $chain_limit"
    }

    # Find the ports and their middle
    set ports {}
    set port_x 0.0
    set port_y 0.0
    for {set chain $first} {$chain <= $last} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: no ports for chain $chain"
        }
        set place [port_center $scan_in]
        lappend ports [list $chain $scan_in $scan_out $place]
        set port_x [expr {$port_x + [lindex $place 0] / double($count)}]
        set port_y [expr {$port_y + [lindex $place 1] / double($count)}]
    }

    # Take angles from the direction of the flops' middle, so that the cut lies behind the ports
    set placed {}
    set flop_x 0.0
    set flop_y 0.0
    foreach flop $flops {
        lassign [center_of $flop] x y
        lappend placed [list $flop $x $y]
        set flop_x [expr {$flop_x + $x / double($total)}]
        set flop_y [expr {$flop_y + $y / double($total)}]
    }
    set facing [expr {atan2($flop_y - $port_y, $flop_x - $port_x)}]
    set keyed {}
    foreach entry $placed {
        lassign $entry flop x y
        set angle [expr {atan2($y - $port_y, $x - $port_x) - $facing}]
        set angle [expr {atan2(sin($angle), cos($angle))}]
        lappend keyed [list $angle [expr {hypot($x - $port_x, $y - $port_y)}] $flop $x $y]
    }
    set keyed [lsort -real -index 0 $keyed]

    # Cut sectors whose lengths differ by one at most, each out by rising and back by falling distance
    set pieces {}
    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set length [expr {$total / $count + ($piece < $total % $count)}]
        set sector [lrange $keyed $start [expr {$start + $length - 1}]]
        set half [expr {($length + 1) / 2}]
        set outward [lsort -real -increasing -index 1 [lrange $sector 0 [expr {$half - 1}]]]
        set inward [lsort -real -decreasing -index 1 [lrange $sector $half end]]
        lappend pieces [concat $outward $inward]
        incr start $length
    }

    # Match sectors to ports along the edge that holds them
    set xs [lmap port $ports { lindex $port 3 0 }]
    set ys [lmap port $ports { lindex $port 3 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set ports [lsort -real -index [list 3 $axis] $ports]
    set keyed {}
    foreach piece $pieces {
        set sum 0.0
        foreach entry $piece { set sum [expr {$sum + [lindex $entry [expr {3 + $axis}]]}] }
        lappend keyed [list [expr {$sum / [llength $piece]}] [lmap entry $piece { lindex $entry 2 }]]
    }
    set pieces [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]

    foreach port $ports piece $pieces {
        lassign $port chain scan_in scan_out
        # Keep a first stage off the end by swapping it with its neighbor
        if {[[lindex $piece end] getName] in $first_stages} {
            set piece [lreplace $piece end-1 end [lindex $piece end] [lindex $piece end-1]]
            if {[[lindex $piece end] getName] in $first_stages} {
                error "scan: chain $chain ends on two synchronizer first stages"
            }
        }
        lappend chains [list $chain $root $scan_in $scan_out $piece]
    }
}

# Join each chain from its scan_in port through every flop's SI and QN to the buffer at its scan_out port
# The tie cell that held scan_out low in the RTL goes. The output buffer moves next to the last flop, so that
# the flop's functional net carries a short stub and the buffer drives the wire to the port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[string map {VT ""} [lindex $flavors 0]]]
set report [open $build/scan_chains.tsv w]
puts $report "# chain\torder\tinstance\tpolarity"
set lengths {}
set wire 0
set links 0
set link_limit 10.0
set ties {}
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain root scan_in scan_out piece
    puts $report "$chain\t0\t[$scan_in getName]\tsame"
    set previous [port_center $scan_in]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    set inverted 0
    set position 0
    set source NULL
    foreach flop $piece {
        # Drive a long link through a buffer beside the flop before, which keeps its functional net short
        if {$source ne "NULL" && [distance [center_of $source] [center_of $flop]] > $link_limit * $dbu} {
            set link_buffer [odb::dbInst_create $block $buffer_master "scan_link_buffer_[incr links]"]
            set link_net [odb::dbNet_create $block "scan_link_$links"]
            [$link_buffer findITerm A] connect $net
            [$link_buffer findITerm Y] connect $link_net
            lassign [$source getLocation] x y
            $link_buffer setLocation $x $y
            $link_buffer setPlacementStatus PLACED
            set net $link_net
        }
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        set inverted [expr {!$inverted}]
        incr wire [distance $previous [center_of $flop]]
        set previous [center_of $flop]
        set source $flop
        puts $report "$chain\t[incr position]\t[$flop getName]\t[expr {$inverted ? "inverted" : "same"}]"
    }

    set port_net [$scan_out getNet]
    set driver [net_driver $port_net]
    if {$driver eq "NULL"} {
        error "scan: [$scan_out getName] has no driver"
    }
    set stage [$driver getInst]
    if {[string match {TIE*} [[$stage getMaster] getName]]} {
        lappend ties $stage
        $driver disconnect
        set stage [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$stage findITerm Y] connect $port_net
    } elseif {[is_repeater [$stage getMaster]]} {
        set tie [net_driver [[$stage findITerm A] getNet]]
        if {$tie eq "NULL" || ![string match {TIE*} [[[$tie getInst] getMaster] getName]]} {
            error "scan: [$scan_out getName] is driven by [$stage getName], which no tie cell feeds"
        }
        lappend ties [$tie getInst]
        if {[string match {INV*} [[$stage getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
    } else {
        error "scan: [$scan_out getName] is driven by [$stage getName], neither a tie cell nor a buffer"
    }
    [$stage findITerm A] disconnect
    [$stage findITerm A] connect $net
    lassign [[lindex $piece end] getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    puts $report "$chain\t[incr position]\t[$scan_out getName]\t[expr {$inverted ? "inverted" : "same"}]"
    incr wire [distance $previous [port_center $scan_out]]
    lappend lengths [llength $piece]
}
close $report

# Remove the tie cells that held scan_out low, once nothing else hangs on them
set removed 0
foreach tie [lsort -unique $ties] {
    set net NULL
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $tie
    incr removed
}

# Join the new buffers to the supplies
global_connect

# Report the chains and the slack that they cost
estimate_parasitics -placement
set slack_after [sta::worst_slack -max]
puts [format "scan: %d chains of %d to %d flops, %d flops in all, %.0f um between their elements" \
    [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [::tcl::mathop::+ {*}$lengths] [expr {$wire / double($dbu)}]]
puts "scan: $links links over $link_limit um buffered, $removed tie cells removed"
puts [format "scan: worst slack %.1f ps before stitching, %.1f ps after" $slack_before $slack_after]
