# Placement checks

source flow/setup.tcl
if {[info exists ::env(CHECK_HOOK)] && $::env(CHECK_HOOK) ne ""} {
    source $::env(CHECK_HOOK)
}
open_stage 6_place
set mode $::env(MODE)
read_sdc $::env(SDC_FILE)
set failures {}

# Check that every timing end is constrained
if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend failures "unconstrained endpoints"
}

# Check the macros: placed and fixed, inside the core, on the grid, upright or mirrored about y, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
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
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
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
