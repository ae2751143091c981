# Global route on the lane's signal layers, then repair on the routes' parasitics

source flow/route_setup.tcl
set ::clock_tree_built 1
read_mode w

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::stage_dir/8_congestion.rpt -verbose

# antennas
# The kit's LEF states no antenna rules, so this finds nothing there; it stays for a LEF that has them.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -jumper_only
    check_antennas
}

estimate_parasitics -global_routing
report_scenes groute

# repair on the routes, setup in mode w first, then hold with scan shift added
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
read_mode shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::stage_dir/8_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes repaired
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_groute
