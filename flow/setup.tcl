# Kit views and stage settings

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set flavors $::env(VT_FLAVORS)
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x256 fakeram_256x64}
set_thread_count $::env(THREADS)
file mkdir $build

# Read the libraries of one or more corners: slow (SS), typical (TT) or fast (FF)
# Several corners each become a timing corner of their own. The SRAMs have one view for every corner, and the
# slice's view is that of the same corner, for all modes at once unless slice_mode names one.
set slice_mode ""
proc read_libraries {corners} {
    global platform flavors sram_masters build slice_mode
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set process [dict get {slow SS typical TT fast FF} $corner]
        foreach flavor $flavors {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty {*}$scene \
                    [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib.gz]] 0]
            }
            read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
        }
        foreach master $sram_masters {
            read_liberty {*}$scene $platform/lib/NLDM/$master.lib
        }
        if {$::level eq "rtu"} {
            read_liberty {*}$scene $build/../rtu_slice/[join [concat rtu_slice $slice_mode $corner] _].lib
        }
    }
}

# Read the slow corner
proc read_slow_libraries {} {
    read_libraries slow
}

# Read the physical views
proc read_physical_views {} {
    global platform flavors sram_masters build
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $flavors {
        set tag [string map {VT ""} $flavor]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    if {$::level eq "rtu"} {
        read_lef $build/../rtu_slice/rtu_slice.lef
    }
}

# Open the checkpoint of the stage before, at the slow corner unless other corners are given
proc open_stage {name {corners slow}} {
    global build
    puts "stage: reading $build/$name.odb"
    read_db $build/$name.odb
    read_libraries $corners
}

# Save a checkpoint
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    puts "stage: wrote $build/$name.odb"
}

# Steps that the layout tool does in its own way
proc source_layout_steps {} {
    if {![info exists ::env(ROUTE_STEPS)] || ![file exists $::env(ROUTE_STEPS)]} {
        error "stage: ROUTE_STEPS must name the layout tool's own steps"
    }
    uplevel #0 [list source $::env(ROUTE_STEPS)]
}

# Estimates follow the extraction rules, except where a stage of the slice says otherwise
set estimate_by_rules 1

# Wire models of the kit, with the tree's clock wires on M5
# Estimates follow the extraction rules instead where estimate_by_rules is set. The kit's values, fitted to other
# designs, put the top's registers 42 ps late at FF on global routes and its slice clock pins 29 ps late, and the
# slice's registers 9 ps late (23 ps at most), against 2 ps or less with the rules. They also price every long wire
# as the lower layers' average.
proc set_wire_models {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$::estimate_by_rules} {
        estimate_from_rules $platform/rcx_patterns.rules
    }
}

# Slew to keep in hand in the top's repairs, in percent of each limit
# Sign-off reads the slew at the far end of the top's long nets 15% over the flow's timing (358.5 against 311.5 ps
# at rebuffer7003/A, behind a lane output of slice 3, in run R22), and three such pins broke the 320 ps limit at SS.
set slew_margin [expr {$level eq "rtu" ? 20 : 0}]

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the x1p and xp cells are barred as in the kit's own flow.
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
}

# Instances whose master is an SRAM macro
proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {fakeram*} [[$inst getMaster] getName]] ||
            [string match {fakeregfile*} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command compare_names $found]
}

# Order instances by name
proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# Lengths and grids in microns
proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Left edge of an SRAM at or east of x, such that its pins meet the M5 tracks
# The pins are 24 nm squares on M4 at one edge, 24 nm from the supply bars behind them. A via on an M5 track
# that crosses a pin reaches too close to those bars for the M4 spacing, so the macro moves east until the
# nearest track passes 4 nm outside its pin edge. Pins lie on the west edge of an R0 macro and on the east of MY.
proc sram_x {x width orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count step
    set outside [expr {round(0.004 * $dbu)}]
    if {$orientation eq "MY"} {
        set edge [expr {round(($x + $width) * $dbu)}]
        set track [expr {$origin - $outside}]
    } else {
        set edge [expr {round($x * $dbu)}]
        set track [expr {$origin + $outside}]
    }
    set shift [expr {($track - $edge) % $step}]
    expr {round($x * $dbu + $shift) / double($dbu)}
}

# Width and height of an instance's master
proc master_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Signal pins of an instance's master
proc signal_pins {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}

# Width of a pin channel from the pins that face it
# Every pin gets about one vertical track on M3 or M5 along the channel. The width stays on the 8-site grid.
proc channel_width {pins} {
    set tracks_per_micron [expr {1 / 0.036 + 1 / 0.048}]
    expr {max(4.32, [snap_up [expr {$pins / $tracks_per_micron}] 0.432])}
}

# Scan twin of a flop master, and whether its output must be inverted
# SDFH and SDFL have only QN, so a flop with Q gets an inverter behind its twin.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
        return [list SDF$edge$size$suffix 0]
    }
    if {[regexp {^DFF([HL])Q(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
        return [list SDF$edge$size$suffix 1]
    }
    return {}
}

# Place a row of pins evenly along one edge, first name at "from"
# Layers take turns, so that neighbours on one layer stand two slots apart.
proc place_pin_row {names edge layers from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $height] }
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Port bits of the buses whose names fit a pattern, lowest bit first
proc port_bits {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base - bit] && [string match $prefix $base]} {
            lappend found [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
        }
    }
    lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] { lindex $entry 2 }
}

# Remove buffers and inverters that drive nothing
# Timing repair can leave a buffer behind once its loads have moved to another, and each removal may leave the
# buffer before it without loads too.
proc remove_loadless_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set loadless {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                    lappend loadless $inst
                }
            }
        }
        if {![llength $loadless]} break
        foreach inst $loadless {
            set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    puts "stage: removed $removed buffers and inverters that drove nothing"
}
