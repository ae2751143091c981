# Global route of the top on M2 to M7, then repair on the routes' parasitics in every mode

source flow/top_route_setup.tcl
set ::clock_tree_built 1
read_mode w
read_mode n
read_mode shift

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::stage_dir/9_congestion.rpt -verbose

# antennas
# The kit's LEF states no antenna rules, so this finds nothing; it stays for a LEF that has them.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -jumper_only
    check_antennas
}

estimate_parasitics -global_routing
report_scenes groute
report_checks -path_delay max -scene w_SS -format full_clock_expanded -fields {cap slew}

# the top's tree evened with the lanes on the routes' wires, then repair on the routes, setup and then hold,
# every mode at SS and FF
# No repair_design here: on the routes it buffered some 11,000 nets that run into or over the lanes against
# crosstalk, which no limit asks for, and those buffers overflowed the strip under the lanes.
global_route -start_incremental
balance_branches
balance_to_lanes
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# a second round on the nets as rerouted, which came out longer than their estimates
# The first round met setup on its own estimates, and the top lost 75 ps in W once the repaired nets and
# the hold buffers were routed.
estimate_parasitics -global_routing
report_scenes rerouted
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::stage_dir/9_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes repaired
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 9_global_route
