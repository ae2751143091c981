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
if {[info exists ::env(SIGNAL_WIRE_LAYER)]} {
    set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
}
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

# mean clock arrival over pins in one scene, in ps
proc mean_arrival {pins clock scene} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival [get_pins $pin] $scene $clock]}]
    }
    expr {$total / max(1, [llength $pins])}
}
proc mean_register_arrival {clock mode scene} {
    set_mode $mode
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend pins [get_full_name $pin]
        }
    }
    mean_arrival $pins $clock $scene
}
proc lane_arrival {clock scene} {
    mean_arrival [lmap pin [get_pins u_lane*/$clock] { get_full_name $pin }] $clock $scene
}

# registers behind a clock pin's net, through the tree's buffers and, unless told, the clock gates
proc registers_from {pin {through_gates 1}} {
    set block [ord::get_db_block]
    set found {}
    set front [list [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ($through_gates && [string match ICG* $master])} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                lappend found "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $found
}

# a buffer of the size whose delay comes nearest gap ps ahead of a clock pin, or none where each would widen it
proc pad_to {probe gap clock scene name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set start [clock_arrival $probe $scene $clock]
    set cell [[$block findInst [file dirname [get_full_name $probe]]] getLocation]
    set location [list [expr {[lindex $cell 0] / double($dbu)}] [expr {[lindex $cell 1] / double($dbu)}]]
    set best ""
    set best_error $gap
    foreach master $::env(BALANCE_BUFFERS) {
        set buffer [insert_buffer -buffer_cell $master -load_pins $probe -location $location \
            -buffer_name ${name}_trial -net_name ${name}_trial]
        set moved [expr {[clock_arrival $probe $scene $clock] - $start}]
        if {abs($gap - $moved) < $best_error} {
            set best $master
            set best_error [expr {abs($gap - $moved)}]
        }
        remove_buffers [list [get_full_name $buffer]]
    }
    if {$best ne ""} {
        set buffer [insert_buffer -buffer_cell $best -load_pins $probe -location $location \
            -buffer_name ${name}_balance -net_name ${name}_balance]
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
    }
    return $best
}

# The top's own branches, on the parasitics at hand
# The tree stage pads the register tree and the clock gates' trees to one another on estimated wires, and
# after routing the datapath gate's registers (FFT and per-bin pass) ran 25 ps ahead of the rest, which cost
# their W paths from the rest up to 63 ps of skew (r30). Each gate's branch gets a buffer ahead of the gate
# where it is early, of the size that comes nearest the register tree's mean arrival at SS in W. The caller
# gets back the cells whose nets changed.
proc balance_branches {} {
    set block [ord::get_db_block]
    set gates {u_estimator.u_datapath_gate.u_gate u_estimator.u_capture.u_clock_gate.u_gate}
    set_mode w
    set main [registers_from u_clk_mux.u_test_mux/Y 0]
    set target [mean_arrival $main clk_w w_SS]
    set changed {}
    foreach gate $gates {
        set registers [registers_from $gate/GCLK]
        set gap [expr {$target - [mean_arrival $registers clk_w w_SS]}]
        puts [format "balance: %s, registers %.1f ps ahead of the register tree" $gate $gap]
        if {$gap < $::env(TRUNK_BALANCE_TOLERANCE)} continue
        set probe [get_pins $gate/CLK]
        unset_dont_touch [get_cells $gate]
        unset_dont_touch [get_nets -of_objects $probe]
        set name [lindex [split $gate .] end-1]
        set start [clock_arrival $probe w_SS clk_w]
        set best [pad_to $probe $gap clk_w w_SS $name]
        if {$best ne ""} {
            lappend changed $gate
            puts [format "balance: %s gets a %s, %.1f ps" $gate $best [expr {[clock_arrival $probe w_SS clk_w] - $start}]]
        }
    }
    return $changed
}

# The top's tree against the lanes, on the parasitics at hand
# The tree stage pads each clock's branches to the top's muxes on estimated wires, and in r28 the routed top
# ended 34 ps ahead of the lanes (r29). Here each branch gets one more buffer ahead of its trunk buffer, of
# the size whose delay comes nearest the gap, or loses one of its pads where the top is late and that
# narrows the gap, a step at a time while the gap exceeds TRUNK_BALANCE_TOLERANCE. New cells stand beside
# the trunk buffer and are legalised by the caller, which gets back the cells whose nets changed.
proc balance_to_lanes {} {
    uplevel #0 [list source $::env(LANE_LATENCY)]
    set engine [registers_from u_clk_mux.u_test_mux/Y]
    set apb [registers_from u_pclk_mux.u_mux/Y]
    set changed {}
    foreach {clock mode mux registers} [list clk_w w u_clk_mux $engine clk_n n u_clk_mux $engine \
                                            scan_clk shift u_clk_mux $engine scan_clk shift u_pclk_mux $apb] {
        set scene ${mode}_SS
        set_mode $mode
        set branch ${clock}_trunk_$mux
        set probe [get_pins $branch/A]
        for {set step 0} {$step < 3} {incr step} {
            set lanes [expr {[lane_arrival $clock $scene] + $::lane_latency($mode)}]
            set gap [expr {$lanes - [mean_arrival $registers $clock $scene]}]
            puts [format "balance: %s to %s, lanes %.1f ps, gap %.1f ps" $clock $mux $lanes $gap]
            if {abs($gap) < $::env(TRUNK_BALANCE_TOLERANCE)} break
            set start [clock_arrival $probe $scene $clock]
            unset_dont_touch [get_cells $branch]
            unset_dont_touch [get_nets -of_objects $probe]
            set best ""
            if {$gap > 0} {
                set best [pad_to $probe $gap $clock $scene $branch]
            } else {
                # the pad next to the trunk buffer goes, if its delay narrows the gap
                set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $probe] -filter "direction == output"] 0]
                set pad [expr {[llength $driver] ? [get_cells -of_objects $driver] : ""}]
                if {$pad ne "" && [string match ${branch}_* [get_full_name $pad]]} {
                    set delay [expr {$start - [clock_arrival [get_pins [get_full_name $pad]/A] $scene $clock]}]
                    if {abs($gap + $delay) < abs($gap)} {
                        set best [get_full_name $pad]
                        unset_dont_touch $pad
                        unset_dont_touch [get_nets -of_objects [get_pins -of_objects $pad]]
                        remove_buffers [list $best]
                    }
                }
            }
            set_dont_touch [get_cells $branch]
            set_dont_touch [get_nets -of_objects [get_pins $branch/A]]
            if {$best eq ""} break
            lappend changed $branch
            puts [format "balance: %s, %s, %.1f ps" $branch [expr {$gap > 0 ? "gets a $best" : "loses $best"}] \
                [expr {[clock_arrival $probe $scene $clock] - $start}]]
        }
    }
    return $changed
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
