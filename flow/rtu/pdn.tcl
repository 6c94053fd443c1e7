# Top power grid

source flow/setup.tcl
open_stage 4_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay out the bump array
# One 50 um array serves both nets in turn, a checkerboard of VDD and VSS, centered on the die.
set bump_pitch 50.0
set pad 16.0
set columns [expr {int($width / $bump_pitch)}]
set rows [expr {int($height / $bump_pitch)}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# Build the cell grid and the mesh over the whole unit
# M8 and M9 run in VDD and VSS pairs at 6.25 um, eight pairs to a bump pitch, as wide as the kit allows
# (2 um with 1.125 um between nets). The grid lays VSS first, at the offset, and VDD half a pitch on. VSS
# straps sit a quarter pair pitch left of each bump column and VDD straps a quarter pitch right of it, so
# that a bump of either net covers two whole straps of its own.
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 2.0
set mesh_x [expr {fmod($x0 - $mesh_pitch / 4, $mesh_pitch)}]
set mesh_y [expr {fmod($y0 - $mesh_pitch / 4, $mesh_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the M7 straps over them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rtu_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Write the feed points for the drop analysis
# A bump's pad joins every M9 strap of its net that lies wholly under it, along the pad's whole height, so
# each such strap is fed at five points 3.5 um apart.
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}
set sources {VDD {} VSS {}}
set bumps 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $bump_pitch}]
        set y [expr {$y0 + $row * $bump_pitch}]
        set fed 0
        foreach strap [lsort -unique -real [dict get $straps $net]] {
            if {abs($strap - $x) + $mesh_width / 2 <= $pad / 2} {
                foreach step {-2 -1 0 1 2} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + 3.5 * $step}]]
                }
                incr fed
            }
        }
        if {$fed < 2} {
            error "pdn: $fed $net straps under the bump at $x $y"
        }
        incr bumps
    }
}
set file [open $build/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $file
puts "pdn: $bumps bumps at $bump_pitch um, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

save_stage 5_pdn
