# Views, corners and modes for the top's stages behind placement, read at the start of each

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}

# cells and lanes at SS and FF; the memories have one view, which serves both corners
foreach corner {SS FF} {
    foreach lib [concat $::env(LIB_FILES_$corner) $::env(LANE_VIEWS)/acq_lane_$corner.lib] {
        read_liberty $lib
    }
}
foreach lib $::env(MEMORY_LIBS) {
    read_liberty $lib
}

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)
# the platform prices clock wires at 51 ohm/um, but the trunk and the tree are routed on M5 and above
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# each mode of the SDC gets a scene at SS and one at FF
# The scenes come before the constraints, so that the port budgets find the registers' mean arrival.
proc read_mode {mode} {
    set_mode $mode
    set known [lmap scene [sta::scenes] { $scene name }]
    set memories [lmap lib [get_libs {fakeram* fakeregfile*}] { get_name $lib }]
    foreach corner {SS FF} {
        if {"${mode}_$corner" ni $known} {
            set libs [lmap lib [get_libs [list *_${corner}_* acq_lane_$corner]] { get_name $lib }]
            define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $memories]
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

# clock arrival at a pin in one scene, midway between early and late, in ps
proc clock_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
