# Layout picture

source flow/setup.tcl
read_physical_views
read_def $build/6_place.def

# Draw cells, macros and the outline without wires
# The supply straps would hide the cells, so no metal layer is drawn.
set image $::env(PICTURE)
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -resolution 0.1 {*}$options $image
puts "picture: wrote $image"
