# Routed layout picture

source flow/setup.tcl
read_physical_views
read_def $build/final.def

# Draw cells, macros and signal wires, without the supply grid and the fillers
set image $::env(PICTURE)
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach kind {Power Ground} {
    lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
lappend options -display_option {Misc/Instances/Names false}
save_image -resolution 0.1 {*}$options $image
puts "picture: wrote $image"
