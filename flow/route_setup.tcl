# Views, corners and modes for the stages behind placement, read at the start of each

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}

# both corners stay loaded, so that setup is repaired at SS and hold at FF in one session
foreach lib [concat $::env(LIB_FILES_SS) $::env(LIB_FILES_FF)] {
    read_liberty $lib
}

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)
# the platform prices clock wires at 51 ohm/um, but the tree is routed on M5, which has 19
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# each mode of the SDC gets a scene at SS and one at FF
# The scenes come before the constraints: the port budgets count from the clock's mean arrival, which the
# SDC measures in the mode's own scenes, and without them its ports would count from the ideal edge.
proc read_mode {mode} {
    set_mode $mode
    set known [lmap scene [sta::scenes] { $scene name }]
    foreach corner {SS FF} {
        if {"${mode}_$corner" ni $known} {
            define_scene ${mode}_$corner -mode $mode -liberty [lmap lib [get_libs *_${corner}_*] { get_name $lib }]
        }
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
}

# worst slacks of every scene, one line each, for the run records
proc report_scenes {stage} {
    foreach scene [sta::scenes] {
        puts [format "timing: %s %s wns %.1f tns %.1f hold %.1f" $stage [$scene name] \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
