# Top floorplan

source flow/setup.tcl
read_physical_views
read_slow_libraries
read_verilog $build/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]

# Find the slices and macros by master
set slices [instances_of rtu_slice]
set node_data [instances_of fakeram7_256x256]
set node_tags [instances_of fakeram_256x64]
if {[llength $slices] != 4 || [llength $node_data] != 2 || [llength $node_tags] != 1} {
    error "floorplan: expected 4 slices, 2 node data and 1 node tag macros"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [master_size [lindex $node_data 0]] data_width data_height
lassign [master_size $node_tags] tag_width tag_height

# Stack the slices two high over the south band
# Slice origins lie on a 4.32 um grid, which holds their rows, M4 and M6 tracks on the top's.
set y_step 4.32
set x_step 0.432
set south_band [snap_up 30.0 $y_step]
set channel_limit 12.0
set lower_y $south_band
set upper_y [snap_down [expr {$lower_y + $slice_height + $channel_limit}] $y_step]
set channel [expr {$upper_y - $lower_y - $slice_height}]

# Size the center column and the outline
# The node data pair faces across its pin channel at the north end of the column. Its bottom stays above
# the port window of the upper slices (their southern half), so that the window faces logic.
set halo 2.0
set data_channel [channel_width [expr {[signal_pins [lindex $node_data 0]] + [signal_pins [lindex $node_data 1]]}]]
set column_least [expr {2 * $data_width + $data_channel + 2 * $halo}]
set window_top [expr {$upper_y + $slice_height / 2}]
set height [snap_up [expr {max($upper_y + $slice_height, $window_top + $halo + $data_height)}] $y_step]
set aspect 1.3
set width [snap_up [expr {max($aspect * $height, 2 * $slice_width + $column_least)}] $x_step]
set column_left $slice_width
set column_right [expr {$width - $slice_width}]
puts [format "floorplan: outline %.3f x %.3f um, center column %.3f um, slice channel %.3f um" \
    $width $height [expr {$column_right - $column_left}] $channel]

# Keep the rows one row height inside the north and south edges
# The cells' implant and rail shapes reach past their row by a few nm, and on the die's edge they would reach past
# the outline that the unit's LEF gives to chip integration.
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices, the east pair mirrored about y so that their port edges face the column
set positions [list \
    [list 0 $lower_y R0] [list 0 $upper_y R0] \
    [list $column_right $lower_y MY] [list $column_right $upper_y MY]]
foreach slice $slices position $positions {
    lassign $position x y orientation
    place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orientation
}

# Place the node data pair at the north end of the column, the tag macro under the east one
# Each macro stands where its pins meet the M5 tracks. The tag macro stands four M4 tracks below the data
# macro, because the router's wires at the corner of two abutting macros break the M4 spacing to the upper one.
set middle [expr {($column_left + $column_right) / 2}]
set data_y [expr {$height - $data_height}]
set west_x [sram_x [snap_down [expr {$middle - $data_channel / 2 - $data_width}] $x_step] $data_width MY]
set east_x [sram_x [expr {$west_x + $data_width + $data_channel}] $data_width R0]
set tag_gap 0.192
set tag_y [expr {$data_y - $tag_gap - $tag_height}]
# The pair reaches the north edge, above the last row, where the macro placer would not put it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach macro $node_data x [list $west_x $east_x] orientation {MY R0} {
    $macro setOrient $orientation
    $macro setLocation [expr {round($x * $dbu)}] [expr {round($data_y * $dbu)}]
}
place_macro -macro_name [$node_tags getName] -location [list [sram_x $east_x $tag_width R0] $tag_y] -orientation R0 -exact
foreach inst [concat $slices $node_data $node_tags] {
    $inst setPlacementStatus FIRM
}

# Keep global placement out of the plain channels between the slices
# The lanes of the upper slices leave their south edges into these channels, and repairs may put buffers
# right behind those pins, which the rows under a soft blockage take. Their registers stay in the south band.
set channel_bottom [expr {$lower_y + $slice_height}]
create_blockage -soft -region [list 0 $channel_bottom $column_left $upper_y]
create_blockage -soft -region [list $column_right $channel_bottom $width $upper_y]

# Cut rows around the blocks and place taps
set tap TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $flavors 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# Keep global placement out of the node data channel
set edge [expr {$halo + 2 * [microns [[$db findMaster $tap] getWidth]]}]
create_blockage -soft -region [list [expr {$west_x + $data_width + $edge}] $data_y [expr {$east_x - $edge}] $height]

save_stage 2_floorplan
