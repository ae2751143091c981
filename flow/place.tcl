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

save_stage 6_place
