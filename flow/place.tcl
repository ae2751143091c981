# Placement: electrical repair, legal placement, setup repair with ideal clocks

source flow/setup.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] && !$::env(GPL_TIMING_DRIVEN) ? "" : "-timing_driven"}]
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$timing_driven

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
check_macros

# supplies: the swapped scan flops and the repair's buffers join the supply nets, and every supply pin
# and every shape of the grid must then be connected
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    puts "supplies: unconnected [lrange $unconnected 0 9]"
    error "supplies: [llength $unconnected] supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_place

# placed netlist for the equivalence check
write_verilog $::stage_dir/6_place.v
