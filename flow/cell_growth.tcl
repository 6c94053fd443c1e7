# Clock arrivals of the routed design

source flow/setup.tcl
set corner $::env(CORNER)
open_stage final $corner

# Time the routed wires in the functional mode, with the trees as built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
puts "growth: timing $level at the $corner corner"

# Write one clock pin: kind, clocks, and early and late rising arrival
proc write_clock {handle pin kind} {
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $handle [join [list [get_full_name $pin] $kind [join $clocks ,] $early $late] \t]
}

# Write the hold slack of each data input of a cell
proc write_slacks {handle cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} continue
        puts $handle [join [list [get_full_name $pin] [get_property $pin slack_min]] \t]
    }
}

set clocks [open $::env(OUT_FILE) w]
puts $clocks [join {pin kind clocks early_ps late_ps} \t]
set slacks [open $::env(SLACK_FILE) w]
puts $slacks [join {pin hold_slack_ps} \t]

# Registers
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    write_clock $clocks $pin register
    write_slacks $slacks $cell
    incr registers
}

# Macros and hardened blocks
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} { write_clock $clocks $pin macro }
    }
    write_slacks $slacks $cell
    incr macros
}

# Output ports
foreach port [all_outputs] {
    puts $slacks [join [list [get_full_name $port] [get_property $port slack_min]] \t]
}
close $clocks
close $slacks
puts "growth: $registers registers and $macros macros written to $::env(OUT_FILE) and $::env(SLACK_FILE)"
