# Placement checks

source flow/setup.tcl
if {[info exists ::env(CHECK_HOOK)] && $::env(CHECK_HOOK) ne ""} {
    source $::env(CHECK_HOOK)
}
set mode $::env(MODE)

# Read the slice's view of this mode at the top
# The view of all modes at once has arcs on pins that each mode of the top holds constant.
set slice_mode $mode
open_stage 6_place
read_sdc $::env(SDC_FILE)
set failures {}

# Check that every timing end is constrained
if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend failures "unconstrained endpoints"
}

# Check the macros: placed and fixed, inside the die, on the grid, upright or mirrored about y
# A macro may stand beyond the rows, as the top's node data pair does at the north edge.
set block [ord::get_db_block]
set core [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
}

# Check that the SRAMs' pins meet the M5 tracks as the floorplan sets them, and that no two SRAMs abut
# Two SRAMs side by side must stand apart by the M4 spacing of wide metal or abut, since the router checks the
# spacing between their obstructions.
set srams [sram_instances]
foreach inst $srams {
    set x [microns [lindex [$inst getLocation] 0]]
    set width [lindex [master_size $inst] 0]
    if {abs([sram_x $x $width [$inst getOrient]] - $x) > 1e-6} {
        lappend failures "[$inst getName] has its pins off the M5 tracks"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        set names "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "$names overlap"
        } elseif {[lindex $macros $i] in $srams && [lindex $macros $j] in $srams} {
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && ([$a yMin] == [$b yMax] || [$b yMin] == [$a yMax])} {
                lappend failures "$names abut one above the other"
            }
            set gap [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
            if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] && $gap > 0 && $gap < round(0.072 * $dbu)} {
                lappend failures "$names stand [microns $gap] um apart, under the M4 spacing"
            }
        }
    }
}

# Check that every supply pin is on its net and both nets hold together
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid of $net: $message"
    }
}

foreach failure $failures {
    puts "check: $failure"
}
if {[llength $failures]} {
    error "check: [llength $failures] faults in $mode mode"
}
puts "check: [llength $macros] macros, supplies and constraints clean in $mode mode"
