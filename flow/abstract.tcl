# Block abstract

source flow/setup.tcl
set corner $::env(CORNER)
open_stage final $corner

# Name the view after its mode, if one is given
# A mode's view holds only the arcs that its case analysis leaves live, so that the parent's check in that mode
# finds no arc on a pin that the mode holds constant. The view of all modes at once keeps the plain name.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set view [join [concat $level $mode $corner] _]

# Read the constraints without driving cells, all modes at once or the one mode given
# The timing model would count the clock port's driving cell into every arc and hide hold at the top.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the routed wires of this corner, so that the arcs carry the clock tree's real insertion
read_spef $build/final_$corner.spef

# Write the timing of this corner alone
# A session holds one corner, because a view written with several loaded takes the slow clock-to-output.
write_timing_model -library_name $view -cell_name $level $build/$view.lib
puts "abstract: wrote $build/$view.lib"

# Write the outline, pins and obstructions once, with the slow view of all modes
# A parent routes to pins on the block's edge, and an obstruction past the outline would short every wire that
# reaches them, so each is checked to lie within it.
if {$corner eq "slow" && $mode eq ""} {
    set lef $build/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "abstract: $lef has no size"
    }
    set outside 0
    set obstructions [string range $text [string first "  OBS" $text] end]
    set number {(-?[0-9.]+)}
    foreach {- x0 y0 x1 y1} [regexp -all -inline "RECT\\s+$number\\s+$number\\s+$number\\s+$number" $obstructions] {
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
            incr outside
        }
    }
    if {$outside} {
        error "abstract: $outside obstructions of $lef reach past the outline of $width x $height um"
    }
    puts "abstract: wrote $lef, obstructions within $width x $height um"
}
