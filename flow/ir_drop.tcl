# Static IR drop of one level and case

source flow/setup.tcl

set case $::env(IR_CASE)
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
file mkdir $out

# Open the routed design at the typical corner
open_stage final typical
read_spef $build/final_typical.spef
read_sdc constraints/$level/$case.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the upper metals their resistance per square
# The kit's technology gives M8 and M9 none, so they take the values of its extraction rules at the
# minimum width. A layer that has a value keeps it.
foreach {name ohms} $::env(IR_LAYER_OHMS) {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getResistance] <= 0} {
        $layer setResistance $ohms
        puts "ir: $name set to $ohms ohm per square"
    }
}

# Annotate the activity of the case
if {$case eq "func"} {
    # Each net of the window gives its activity to the pins that drive it, and from there to its loads.
    # read_saif would match only the ports of the scope, since the netlist is flat.
    set clock [lindex [lsort -real -index 1 [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}]] 0 0]
    set period [get_property [get_clocks $clock] period]
    set file [open $::env(IR_SAIF)]
    set text [read $file]
    close $file
    if {![regexp {\(DURATION\s+([0-9.]+)\)} $text -> duration] || $duration <= 0} {
        error "ir: no duration in $::env(IR_SAIF)"
    }
    if {![regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $text -> step unit]} {
        error "ir: no time scale in $::env(IR_SAIF)"
    }
    set cycles [expr {$duration * $step * [dict get {fs 1e-3 ps 1 ns 1e3 us 1e6} $unit] / $period}]

    # Keep the nets of the scope itself, not those of the instances below it
    set start 0
    foreach name [split $::env(IR_SAIF_SCOPE) /] {
        set start [string first "(INSTANCE $name\n" $text $start]
        if {$start < 0} {
            error "ir: no scope $::env(IR_SAIF_SCOPE) in $::env(IR_SAIF)"
        }
    }
    set start [string first "(NET\n" $text $start]
    set end [string first "\n)\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "ir: no nets under $::env(IR_SAIF_SCOPE) in $::env(IR_SAIF)"
    }
    set text [string range $text $start $end]

    # Look names up without the escapes of either side
    foreach port [get_ports *] {
        if {[get_property $port direction] eq "input"} { set inputs([string map {\\ {}} [get_full_name $port]]) $port }
    }
    foreach net [get_nets *] {
        set nets([string map {\\ {}} [get_full_name $net]]) $net
    }

    set annotated 0
    set missing 0
    foreach {- name high toggles} [regexp -all -inline \
            {\(([^\s()]+) \(T0 [0-9]+\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)} $text] {
        set name [string map {\\ {}} $name]
        set activity [expr {$toggles / $cycles}]
        set duty [expr {double($high) / $duration}]
        if {[info exists inputs($name)]} {
            set_power_activity -input_ports $inputs($name) -activity $activity -duty $duty -clock $clock
            incr annotated
        } elseif {[info exists nets($name)] &&
                  [llength [set drivers [get_pins -quiet -of_objects $nets($name) -filter "direction == output"]]]} {
            set_power_activity -pins $drivers -activity $activity -duty $duty -clock $clock
            incr annotated
        } else {
            incr missing
        }
    }
    unset text
    puts [format "ir: activity of %d nets over %.1f cycles of %s, %d names without a driver" \
        $annotated $cycles $clock $missing]
    if {$annotated == 0} {
        error "ir: no net of the design is named in $::env(IR_SAIF)"
    }
} else {
    # Every flop output toggles in half of the shift cycles, and the inputs as often. The logic between
    # them follows, and the clock gates are open because scan_en is held at 1.
    set clock [lindex [lsort -real -index 1 [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}]] 0 0]
    set flops [all_registers -edge_triggered -output_pins]
    set_power_activity -pins $flops -activity $::env(IR_SHIFT_TOGGLE) -duty 0.5 -clock $clock
    set_power_activity -input -activity $::env(IR_SHIFT_TOGGLE) -duty 0.5 -clock $clock
    puts "ir: [llength $flops] flop outputs at $::env(IR_SHIFT_TOGGLE) toggles a cycle of $clock"
}

# Set the power of every instance, scaled
# Cells take their computed power and the masters of IR_GIVEN_W the power given for them. Masters of
# IR_IDLE take only their leakage.
set given $::env(IR_GIVEN_W)
set idle $::env(IR_IDLE)
set table [open $out/power.tsv w]
set blocks [open $out/blocks.tsv w]
puts $table "instance\tmaster\tpower_w"
puts $blocks "instance\tmaster\tx0_um\ty0_um\tx1_um\ty1_um"
set cells 0.0
set fixed 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![dict exists $given $master] && $master ni $idle} {
        error "ir: block $master has no power given"
    }
    if {[dict exists $given $master]} {
        set watts [expr {[dict get $given $master] * $scale}]
        set fixed [expr {$fixed + $watts}]
    } else {
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "NULL"} continue
        set power [sta::instance_power $sta_inst [sta::cmd_scene]]
        set watts [expr {[lindex $power [expr {$master in $idle ? 2 : 3}]] * $scale}]
        if {$watts == 0} continue
        if {$master in $idle} {
            set fixed [expr {$fixed + $watts}]
        } else {
            set cells [expr {$cells + $watts}]
        }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    puts $table [format "%s\t%s\t%.6e" [$inst getName] $master $watts]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $blocks [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] $master \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $table
close $blocks
puts [format "ir: power %.4f mW in cells and %.4f mW given, scaled by %s" [expr {$cells * 1e3}] [expr {$fixed * 1e3}] $scale]
set die [$block getDieArea]
puts [format "ir: die %.3f %.3f um" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Feed each net
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set sources {}
    if {$::env(IR_SOURCES) ne ""} {
        # Bump feed points: a square as wide as the M9 strap under the point
        set file [open $::env(IR_SOURCES)]
        set points ""
        foreach line [split [read $file] \n] {
            regexp "^sources\\.$net_name\\s*=\\s*(.*)\$" $line -> points
        }
        close $file
        if {$points eq ""} {
            error "ir: no $net_name sources in $::env(IR_SOURCES)"
        }
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps $box }
            }
        }
        set vsrc [open $out/$net_name.vsrc w]
        foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            set width 0
            foreach box $straps {
                if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                    set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
                    break
                }
            }
            if {$layer ne "M9" || $width == 0} {
                error "ir: $net_name feed point $layer $x $y lies on no M9 strap of the net"
            }
            puts $vsrc [format "%.3f, %.3f, %.3f, %s" $x $y $width [expr {$net_name eq "VDD" ? $supply : 0}]]
            lappend sources $x
        }
        close $vsrc
        puts "ir: $net_name fed at [llength $sources] points on M9"
        analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -vsrc $out/$net_name.vsrc
    } else {
        # Block pins: the M6 straps of the supply pin feed the net
        # The pin also holds small M1 and M2 shapes where the rails meet the edge, which the parent never
        # joins. They are dropped from the pin, and the rails stay.
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M6"} {
                        lappend sources $box
                    } else {
                        odb::dbBox_destroy $box
                    }
                }
            }
        }
        if {![llength $sources]} {
            error "ir: $net_name has no M6 pin"
        }
        puts "ir: $net_name fed at [llength $sources] M6 pin shapes"
        analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
    }
}
puts "ir: done"
