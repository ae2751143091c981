# Detailed route, fill and the final netlist, then timing on extracted wires in every mode

source flow/top_route_setup.tcl
set ::clock_tree_built 1
read_mode w
read_mode n
read_mode shift

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::stage_dir/10_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# fill every gap in the rows, then tie the fillers and decaps to the rails
filler_placement $::env(ROW_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::stage_dir/10_fill_drc.rpt

# the database and DEF go out before extraction, which drops the router's patches
save_stage 10_detail_route
write_verilog -remove_cells $::env(ROW_FILL_CELLS) $::stage_dir/10_detail_route.v

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes routed
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
