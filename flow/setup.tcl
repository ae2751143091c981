# Views, wire models and constraints, read at the start of every stage

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}] {
    read_liberty $lib
}

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# a stage starts from the netlist or from the database of the stage before
proc load_design {} {
    if {[info exists ::env(STAGE_INPUT)] && [string match *.odb $::env(STAGE_INPUT)]} {
        read_db $::env(STAGE_INPUT)
    } else {
        read_verilog $::env(SYNTH_NETLIST)
        link_design $::env(DESIGN_NAME)
    }
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

# every stage leaves a database for the next and a DEF for openroad and sign-off
proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
