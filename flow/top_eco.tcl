# ECO on the routed top: setup and hold repair on the extracted wires, then the touched nets routed again.
# With no violation the database passes through unchanged.

source flow/top_route_setup.tcl
set ::clock_tree_built 1
# Outputs' hold against the engine's clock, not the top's alone
# The top's sign-off counts an output's hold from a register near the top's mean clock arrival, which
# shares most of its clock path with the output's register. Flat timing counts from a register near the
# mean over the whole engine, in a lane, later and sharing only the trunk. On r22's layout the outputs'
# worst hold in N at FF was +32.9 ps at the top and +2.3 ps flat, and est_rdata[1] in shift at SS had
# +109.0 and -2.4 ps. The outputs get ECO_OUTPUT_HOLD_MARGIN ps more hold here in every mode; at FF,
# where they are shortest, that is some 10 ps over the gap, and the buffers it takes count about twice
# at SS.
set ::env(OUTPUT_HOLD_MARGIN) $::env(ECO_OUTPUT_HOLD_MARGIN)
# Inputs' setup against the engine's clock, for the same reason: flat timing counts an input's setup
# from that later register, so an input into a register of the top has less time there than at the top
# alone. On r26, smp_data[71] had +34.4 ps of setup in W at SS at the top and -6.5 ps flat, behind nine
# hold buffers whose path kept +102.8 ps of hold at FF. They were no candidates below, since the path had
# more than ECO_SPARE_HOLD_SETUP. With ECO_INPUT_SETUP_MARGIN ps more input delay in W, N and mux, such
# paths become candidates, and their buffers go while the hold limit allows.
set ::env(INPUT_SETUP_MARGIN) $::env(ECO_INPUT_SETUP_MARGIN)
read_mode w
read_mode n
read_mode shift
# Mode mux bounds the lanes' mux enables from the lanes' pins to the control's synchronisers, which the
# earlier stages do not time, so the ECO is the first to see it.
read_mode mux
# Capture is read too, so that no hold buffer that scan capture needs is taken out below.
read_mode capture

set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes eco_start

proc worst {kind} {
    set value 1.0
    foreach scene [sta::scenes] {
        set value [expr {min($value, [sta::worst_slack_scene $scene $kind])}]
    }
    return $value
}
# A round: fillers out, the edits, new and resized cells legalised, and the touched nets routed again.
# The spare hold buffers go in the first round only. Each later round starts from the extracted wires of
# the one before and repairs what the reroute moved, up to ECO_ROUNDS rounds.
proc eco_round {round} {
    global block
    # cells as routed: master and place, to find what the repair touched
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Fillers come out so that repair has room; the unchanged cells are locked, so that only new and
    # resized cells move in legalisation.
    remove_fillers
    global_route -start_incremental

    set rerouted {}
    if {$round == 1} {
        # Hold buffers on setup paths under ECO_SPARE_HOLD_SETUP that hold no longer needs
        # The buffers were placed before routing, against the tree's estimated arrivals, and chains of
        # up to 14 of them on the sample inputs kept over 110 ps of hold slack once routed. A buffer goes
        # while the worst hold slack through it, in every mode at FF, is above ECO_HOLD_BUFFER_SLACK, so at
        # least that less one buffer's delay is left. Its neighbours' nets are routed again.
        set candidates {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                              -slack_max $::env(ECO_SPARE_HOLD_SETUP)] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst ne "NULL" && [string match hold* [get_full_name $inst]]} {
                    dict set candidates [get_full_name $inst] 1
                }
            }
        }
        set removed 0
        foreach name [dict keys $candidates] {
            if {![llength [get_cells -quiet $name]]} continue
            set hold 1.0
            foreach min_end [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1] {
                set hold [expr {min($hold, [$min_end slack])}]
            }
            if {$hold * 1e12 <= $::env(ECO_HOLD_BUFFER_SLACK)} continue
            set odb_inst [$block findInst $name]
            foreach term [$odb_inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    dict set rerouted [[$other getInst] getName] 1
                }
            }
            remove_buffers [list $name]
            incr removed
        }
        puts "eco: $removed of [dict size $candidates] hold buffers on paths under $::env(ECO_SPARE_HOLD_SETUP) ps removed"
    }

    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

    # Nets over the slew limit get a buffer halfway between their driver and the centre of their loads
    with_output_to_variable slews {report_check_types -max_slew -violators}
    set slow_nets {}
    foreach line [split $slews \n] {
        if {[string match *VIOLATED* $line]} {
            dict set slow_nets [get_full_name [get_nets -of_objects [get_pins [lindex $line 0]]]] 1
        }
    }
    foreach name [dict keys $slow_nets] {
        set net [$block findNet $name]
        set loads {}
        unset -nocomplain driver_x
        set x 0
        set y 0
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found term_x term_y
            if {[$term isOutputSignal]} {
                lassign [list $term_x $term_y] driver_x driver_y
            } else {
                lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
                incr x $term_x
                incr y $term_y
            }
        }
        if {![info exists driver_x] || ![llength $loads]} {
            puts "eco: net $name has no cell driver or no loads, left as it is"
            continue
        }
        set units [$block getDbUnitsPerMicron]
        set location [list [expr {($driver_x + $x / [llength $loads]) / 2.0 / $units}] \
                          [expr {($driver_y + $y / [llength $loads]) / 2.0 / $units}]]
        puts "eco: net $name gets a $::env(ECO_SLEW_BUFFER) at $location for [llength $loads] loads"
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $name -load_pins $loads -location $location \
            -buffer_name eco_slew -net_name eco_slew
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # the wires of every net on a new, resized or moved cell go, and the router lays them again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now && ![dict exists $rerouted $name]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route -output_drc $::stage_dir/11_eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

    filler_placement $::env(ROW_FILL_CELLS)
    global_connect
    check_placement -verbose
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    report_scenes eco_round$round
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set round 0
while {[worst max] < 0 || [worst min] < 0} {
    incr round
    if {$round > $::env(ECO_ROUNDS)} {
        puts "eco: violations left after $::env(ECO_ROUNDS) rounds"
        break
    }
    eco_round $round
}
if {$round == 0} {
    puts "eco: no violation, nothing to repair"
}

save_stage 11_eco
write_verilog -remove_cells $::env(ROW_FILL_CELLS) $::stage_dir/11_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
