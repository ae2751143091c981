# ECO on the routed top: the clock's balance to the lanes, spare hold buffers out, setup and hold repair on
# the extracted wires, then the touched nets routed again

source flow/top_route_setup.tcl
set ::clock_tree_built 1
# Outputs' hold and inputs' setup against the engine's clock, not the top's alone
# The top's sign-off counts a port's budget from a register near the top's mean clock arrival, flat timing
# from one near the mean over the whole engine, which is mostly the lanes. While the top's tree ran ahead of
# the lanes, the gap cost est_rdata[1] 111 ps of hold (r22) and smp_data[71] 41 ps of setup (r26) flat.
# The clock's balance below closes most of that gap, and the rest is taken here as ECO_OUTPUT_HOLD_MARGIN ps
# more output hold in every mode and ECO_INPUT_SETUP_MARGIN ps more input delay in W, N and mux.
set ::env(OUTPUT_HOLD_MARGIN) $::env(ECO_OUTPUT_HOLD_MARGIN)
set ::env(INPUT_SETUP_MARGIN) $::env(ECO_INPUT_SETUP_MARGIN)
# The balance leaves the top's scan_clk registers about 20 ps after the lanes' at FF, so flat timing reads an
# input's hold in shift and capture that much thinner than the top does (est_raddr[6], -0.2 ps flat, r50).
# The ECO keeps ECO_SHIFT_INPUT_HOLD_MARGIN ps more input hold in those modes.
set ::env(SHIFT_INPUT_HOLD_MARGIN) $::env(ECO_SHIFT_INPUT_HOLD_MARGIN)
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
        # the cells whose input nets the balance changed are routed again with their neighbours
        foreach name [concat [balance_branches] [balance_to_lanes]] {
            foreach term [[$block findInst $name] getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    dict set rerouted [[$other getInst] getName] 1
                }
            }
        }

        # Hold buffers that hold no longer needs
        # The buffers were placed before routing, against estimated wires and clocks, and chains of up to
        # 11 of them kept over 80 ps of hold slack once routed (r29). A buffer goes while the worst hold
        # slack through it, over every mode and corner, is above ECO_HOLD_BUFFER_SLACK, so at least that
        # less one buffer's delay is left. Each pass takes at most one buffer from each group of hold
        # buffers that feed one another, so that the passes' removals do not add up on one path, and the
        # slacks are read again between passes. The neighbours' nets are routed again.
        set removed 0
        set total [llength [get_cells -quiet hold*]]
        for {set pass 1} {$pass <= 20} {incr pass} {
            set chosen {}
            foreach cell [get_cells -quiet hold*] {
                set name [get_full_name $cell]
                set output [get_pins -quiet $name/Y]
                if {![llength $output] || [get_property $output slack_min] <= $::env(ECO_HOLD_BUFFER_SLACK)} continue
                # the group's head: up the chain while a hold buffer drives the input
                set head [$block findInst $name]
                for {set depth 0} {$depth < 50} {incr depth} {
                    set driver ""
                    foreach term [[[$head findITerm A] getNet] getITerms] {
                        if {[$term isOutputSignal] && [string match hold* [[$term getInst] getName]]} {
                            set driver [$term getInst]
                        }
                    }
                    if {$driver eq ""} break
                    set head $driver
                }
                if {![dict exists $chosen [$head getName]]} {
                    dict set chosen [$head getName] $name
                }
            }
            if {![dict size $chosen]} break
            foreach name [dict values $chosen] {
                foreach term [[$block findInst $name] getITerms] {
                    set net [$term getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    foreach other [$net getITerms] {
                        dict set rerouted [[$other getInst] getName] 1
                    }
                }
            }
            remove_buffers [dict values $chosen]
            incr removed [dict size $chosen]
            puts "eco: pass $pass removed [dict size $chosen] hold buffers"
        }
        puts "eco: $removed of $total hold buffers removed"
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
# The first round always runs, for the clock's balance and the spare hold buffers
set round 0
while {$round == 0 || [worst max] < 0 || [worst min] < 0} {
    incr round
    if {$round > $::env(ECO_ROUNDS)} {
        puts "eco: violations left after $::env(ECO_ROUNDS) rounds"
        break
    }
    eco_round $round
}

save_stage 11_eco
write_verilog -remove_cells $::env(ROW_FILL_CELLS) $::stage_dir/11_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
