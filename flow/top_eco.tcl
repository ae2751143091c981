# ECO on the routed top: setup and hold repair on the extracted wires, then the touched nets routed again.
# With no violation the database passes through unchanged.

source flow/top_route_setup.tcl
set ::clock_tree_built 1
read_mode w
read_mode n
read_mode shift
# Mode mux bounds the lanes' mux enables from the lanes' pins to the control's synchronisers, which the
# earlier stages do not time, so the ECO is the first to see it.
read_mode mux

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
set setup_before [worst max]
set hold_before [worst min]

if {$setup_before < 0 || $hold_before < 0} {
    # cells as routed: master and place, to find what the repair touched
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Fillers come out so that repair has room; the unchanged cells are locked, so that only new and
    # resized cells move in legalisation.
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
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
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
} else {
    puts "eco: no violation, nothing to repair"
}

save_stage 11_eco
write_verilog -remove_cells $::env(ROW_FILL_CELLS) $::stage_dir/11_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
