# Slice floorplan

source flow/setup.tcl
read_physical_views
read_slow_libraries
read_verilog $build/1_synth.v
link_design $level

set block [ord::get_db_block]

# Sum cell and macro area
# Flops count at their scan twin's area, because the swap comes after this stage.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster [lindex $twin 0]]
        incr flops
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Keep the outline that 54% utilization fixed at RTL freeze
# It lies on 8 sites by 8 rows, so on the M3 to M5 tracks of any parent, and the top's floorplan and grid were
# laid out around it. The utilization of the current netlist is reported only.
set width 149.04
set height 129.6
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: %d flops, cells %.0f um2, macros %.0f um2, outline %.3f x %.3f um, %.1f%% utilization" \
    $flops $cell_area $macro_area $width $height [expr {100 * $utilization}]]

# Leave the outermost row at the north and south edges empty
# The rails of a row on the die edge and their vias would reach past the outline, into the top's wires to the
# slice's pins. The slice's abstract then covers no more than its outline.
set row_height 0.27
set core_bottom $row_height
set core_top [expr {$height - $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $core_top] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Find the macros by master
set rays [instances_of fakeram_256x128]
set stacks [instances_of fakeram7_256x32]
set bins [instances_of fakeregfile_128x64]
set directory [instances_of fakeregfile_64x64]
if {[llength $rays] != 2 || [llength $stacks] != 4 || [llength $bins] != 2 || [llength $directory] != 1} {
    error "floorplan: expected 2 ray, 4 stack, 2 bin and 1 directory macros"
}

# Size the pin channels from the pins that face them
set ray_channel [channel_width [expr {[signal_pins [lindex $rays 0]] + [signal_pins [lindex $rays 1]]}]]
set stack_channel [channel_width [expr {[signal_pins [lindex $stacks 0]] * 4}]]
set bin_channel [channel_width [expr {[signal_pins [lindex $bins 0]] + [signal_pins [lindex $bins 1]]}]]

# Place the ray records in the south-west corner
# Each pair faces across its channel: the west macro is mirrored, since every pin is on the macro's west edge.
# Pairs stand back to back, which leaves no thin row between them. Every macro stands where its pins meet the
# M5 tracks, which rarely lets two backs abut, so they keep the M4 spacing of wide metal (72 nm) instead.
set back_gap 0.072
set south_band 17.28
lassign [master_size [lindex $rays 0]] ray_width ray_height
set ray_left [sram_x 0.0 $ray_width MY]
set ray_right [sram_x [expr {$ray_left + $ray_width + $ray_channel}] $ray_width R0]
place_macro -macro_name [[lindex $rays 0] getName] -location [list $ray_left $south_band] -orientation MY -exact
place_macro -macro_name [[lindex $rays 1] getName] -location [list $ray_right $south_band] -orientation R0 -exact
set x [expr {$ray_right + $ray_width}]
set ray_top [expr {$south_band + $ray_height}]

# Place the stacks as a quad beside the ray records, back to back with them
# Results enter on the south edge and their pushes reach the stacks in the same cycle, so the quad stands low.
# Macros stacked in a column stand four M4 tracks apart, because the router's wires at the corner of two
# abutting macros break the M4 spacing to the upper one.
set stack_gap 0.192
lassign [master_size [lindex $stacks 0]] stack_width stack_height
set stack_left [sram_x [expr {$x + $back_gap}] $stack_width MY]
set stack_right [sram_x [expr {$stack_left + $stack_width + $stack_channel}] $stack_width R0]
set stack_bottom $south_band
set stack_upper [expr {$stack_bottom + $stack_height + $stack_gap}]
place_macro -macro_name [[lindex $stacks 0] getName] -location [list $stack_left $stack_upper] -orientation MY -exact
place_macro -macro_name [[lindex $stacks 1] getName] -location [list $stack_left $stack_bottom] -orientation MY -exact
place_macro -macro_name [[lindex $stacks 2] getName] -location [list $stack_right $stack_upper] -orientation R0 -exact
place_macro -macro_name [[lindex $stacks 3] getName] -location [list $stack_right $stack_bottom] -orientation R0 -exact
set x [expr {$stack_right + $stack_width}]
set stack_top [expr {$stack_upper + $stack_height}]

# Place the bins at the north edge of the core with the directory below the west one
# Macro origins stay on the M4 tracks (48 nm), so that the pins lie on them.
lassign [master_size [lindex $bins 0]] bin_width bin_height
lassign [master_size $directory] directory_width directory_height
set bin_left [sram_x [expr {$x + $back_gap}] $bin_width MY]
set bin_right [sram_x [expr {$bin_left + $bin_width + $bin_channel}] $bin_width R0]
set bin_bottom [snap_down [expr {$core_top - $bin_height}] 0.048]
place_macro -macro_name [[lindex $bins 0] getName] -location [list $bin_left $bin_bottom] -orientation MY -exact
set directory_bottom [snap_down [expr {$bin_bottom - $stack_gap - $directory_height}] 0.048]
place_macro -macro_name [$directory getName] -location [list $bin_left $directory_bottom] -orientation MY -exact
place_macro -macro_name [[lindex $bins 1] getName] -location [list $bin_right $bin_bottom] -orientation R0 -exact
set macro_east [expr {$bin_right + $bin_width}]

# Check that the macros leave the port edge free and fit the height
set port_clearance 20.0
if {$width - $macro_east < $port_clearance} {
    error [format "floorplan: macros end %.1f um from the port edge, %.1f needed" [expr {$width - $macro_east}] $port_clearance]
}
if {max($ray_top, $stack_top) > $core_top || $directory_bottom < $south_band} {
    error "floorplan: the outline is too low for the macro columns"
}
foreach inst [sram_instances] {
    $inst setPlacementStatus FIRM
}

# Cut rows around the macros and place taps
set halo 2.0
set tap TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $flavors 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# Keep global placement out of the pin channels
# The channels stay free for the pin wires and the hold buffers that the tree stage adds at the macro inputs.
# Repairs may still put buffers there, which a soft blockage allows. It stops short of the end caps beside the halos.
set edge [expr {$halo + 2 * [microns [[$db findMaster $tap] getWidth]]}]
create_blockage -soft -region [list [expr {$ray_left + $ray_width + $edge}] $south_band \
    [expr {$ray_right - $edge}] $ray_top]
create_blockage -soft -region [list [expr {$stack_left + $stack_width + $edge}] $stack_bottom \
    [expr {$stack_right - $edge}] $stack_top]
create_blockage -soft -region [list [expr {$bin_left + $bin_width + $edge}] $directory_bottom \
    [expr {$bin_right - $edge}] $core_top]

save_stage 2_floorplan
