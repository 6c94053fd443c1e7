# Top pins

source flow/setup.tcl
open_stage 3_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Read the south order, one port bit a line
set order {}
set file [open flow/rtu/south_order.txt]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[$block findBTerm $line] eq "NULL"} {
        error "pins: $line of the south order is no port"
    }
    lappend order $line
}
close $file

# Place every wide port on the south edge in that order
set corner 2.0
place_pin_row $order south {M5 M7} $corner [expr {$width - $corner}]

# Find the heights that no slice covers on the west edge
set west_slices {}
foreach inst [instances_of rtu_slice] {
    set box [$inst getBBox]
    if {[$box xMin] == 0} { lappend west_slices [list [$box yMin] $inst] }
}
set slices [lmap entry [lsort -index 0 -integer $west_slices] { lindex $entry 1 }]
set lower [expr {[[[lindex $slices 0] getBBox] yMin] / double($dbu)}]
set upper_top [expr {[[[lindex $slices 1] getBBox] yMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Split the west ports between the south band and the strip above the west slices
# The channel between the slices has no rows, so no pin stands there: the cells behind a pin would find no place.
# The ring enters in the north strip, next to the node cache and register block at the north end of the column.
set south {clk scan_clk0 scan_clk2 rst_n scan_en test_mode}
set north {ring_clk ring_rst_n scan_clk1 scan_clk3}
foreach group {ring_in_valid ring_in_op ring_in_err ring_in_addr ring_in_data
               ring_out_valid ring_out_op ring_out_err ring_out_addr ring_out_data ring_node_id} {
    lappend north {*}[port_bits $group]
}

# Place each chain beside the slice that it serves, the top's own chains in the south band
foreach name_in [port_bits scan_in] name_out [port_bits scan_out] {
    regexp {\[([0-9]+)\]} $name_in -> chain
    if {$chain / 32 == 1 || $chain / 32 == 3} {
        lappend north $name_in $name_out
    } else {
        lappend south $name_in $name_out
    }
}
place_pin_row $south west {M4 M6} $corner [expr {$lower - 1.0}]
place_pin_row $north west {M4 M6} [expr {$upper_top + 1.0}] [expr {$height - $corner}]

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports without a place, such as [lrange $missing 0 4]"
}
puts "pins: [llength $order] on the south edge, [llength $south] and [llength $north] on the west edge below and above the slices"

save_stage 4_pins
