# Hand-off views of a routed level, one session for each mode and corner (HANDOFF_MODE, VIEW_CORNER)

source flow/setup.tcl
set ::clock_tree_built 1
load_design
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)

# timing model and constraints of the mode
write_timing_model -library_name ${name}_${mode}_$corner $out/${name}_${mode}_$corner.lib
if {$corner eq "SS"} {
    write_sdc -no_timestamp $out/${name}_$mode.sdc
}

# abstract once
if {$mode eq "w" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
