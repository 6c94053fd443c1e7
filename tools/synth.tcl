# Synthesis with gatesyn

# Take the level's settings from the environment of the make stage
set top $env(TOP)
set out $env(OUT_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
puts "synth: $top into $out"

set_thread_count $env(THREADS)

# Read the slow corner, base flavor first
# The first library sets the units, so the macros, whose Liberty is in ns, come last.
foreach flavor $env(VT_FLAVORS) {
    set tag [string map {VT ""} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach macro $env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
    read_lef $platform/lef/$macro.lef
}

# Read the timing views of the hardened blocks, so that paths to and from their pins are timed
foreach view $env(BLOCK_VIEWS) {
    read_liberty $view
}

# Bar cells the layout cannot use
# Scan flops come in after the floorplan, and DFFHQx4 and DFFLQx4 have no scan twin.
# The x1p and xp cells are barred as in the kit's own flow, for pin access.
set_dont_use {SDF* ICG* DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top $top]
foreach dir $env(RTL_INCLUDES) { lappend options -include $dir }
foreach parameter $env(RTL_PARAMETERS) { lappend options -parameter $parameter }
foreach box $env(BLACKBOXES) { lappend options -blackbox $box }
read_rtl {*}$options {*}$env(RTL_FILES)
link_design

# Keep every instantiated clock gate, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort high -stages $out/stages

# Write netlist and reports
write_netlist $out/1_synth.v
write_register_record $out/registers.tsv
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
puts "synth: wrote $out/1_synth.v"
