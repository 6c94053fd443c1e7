# Scan flop swap

source flow/setup.tcl
open_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}
set inverter_master [$db findMaster INVx1_ASAP7_75t_[string map {VT ""} [lindex $flavors 0]]]

# Replace every flop by its scan twin under the same name
# The twin has SE and SI besides the flop's pins, so the instance is made anew and its nets are joined again.
# SI takes the flop's own QN until the chains are stitched after placement, so that no timing end is left open.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    lassign $twin twin_name invert
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
        error "scan: no master $twin_name"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin_master $name]

    dict for {pin net} $nets {
        if {$pin eq "Q" && $invert} {
            # Drive the old Q net through an inverter, since the twin has only QN
            set inner [odb::dbNet_create $block ${name}_qn]
            [$flop findITerm QN] connect $inner
            set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inv]
            [$inverter findITerm A] connect $inner
            [$inverter findITerm Y] connect $net
            incr inverted
        } else {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    set own [[$flop findITerm QN] getNet]
    if {$own ne "NULL"} {
        [$flop findITerm SI] connect $own
    }
    incr swapped
}
puts "scan: $swapped flops swapped, $inverted of them with an inverter on Q"

save_stage 3_scan
