# Lane views for the top: abstract LEF and a Liberty model of one corner (VIEW_CORNER), one session each

source flow/setup.tcl

# a routed lane has its clock tree, so the constraints propagate the clocks and the wires are extracted
set routed [expr {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)}]
if {$routed} {
    set ::clock_tree_built 1
}
load_design

if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
    estimate_parasitics -placement
}
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
