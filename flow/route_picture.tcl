# Routed layout picture

source flow/setup.tcl
read_physical_views
read_def $build/final.def

# Draw the floorplan: blocks, macros and cells with their placement density
# No wire is drawn above M1, so the density map shows where layout put its cells: the channels, the center
# column and the south band at the top.
set image $::env(PICTURE)
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {{Heat Maps/Placement Density} true}
gui::set_heatmap Placement rebuild
save_image -resolution 0.1 {*}$options $image
puts "picture: wrote $image"
