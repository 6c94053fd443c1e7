# Slice pins

source flow/setup.tcl
open_stage 3_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Place the lane on the south edge, west to east
# The order within the lane is that of the intersection unit's pins, lowest bit west.
set lane {}
foreach group {bnd_valid bnd_slot bnd_tag bnd_buf bnd_ray
               res_valid res_slot res_tag res_mask res_order res_hit res_t res_prim} {
    lappend lane {*}[port_bits $group]
}
set corner 2.0
place_pin_row $lane south {M5} $corner [expr {$width - $corner}]

# Place the rest on the port edge, in its southern half
# The top's dealer and merge lie south of the center column, its node cache north, so the groups follow that.
set window {}
foreach group {arr_valid arr_slot arr_ray slot_valid slot_id rel_valid rel_slot
               rq_valid rq_pop rq_slot rq_status rq_t rq_prim hold_issue
               rst_n clk scan_clk scan_en test_mode scan_in scan_out
               cfg_root cfg_age cfg_watermark bist_mode bist_start bist_done bist_fail
               nreq_valid nreq_node nreq_buf nhdr_valid nhdr_data} {
    lappend window {*}[port_bits $group]
}
place_pin_row $window east {M4 M6} $corner [expr {$height / 2}]

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports without a place, such as [lrange $missing 0 4]"
}
puts "pins: [llength $lane] lane pins south, [llength $window] on the port edge"

save_stage 4_pins
