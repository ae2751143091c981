# Lane views for the top: abstract LEF and a Liberty model of one corner (VIEW_CORNER), one session each

source flow/setup.tcl
load_design

estimate_parasitics -placement
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
