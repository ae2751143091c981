# First global placement, by which the scan chains are ordered

source flow/setup.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

save_stage 4_global_place
