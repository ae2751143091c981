# Clock tree behind the lane's clock mux, then timing repair at SS and FF

source flow/route_setup.tcl
read_mode w

# port buffers
# Every switching port gets a cell of its own at its pin. buffer_ports leaves out clocks and the inputs that
# mode w holds by case analysis, so those get one by hand.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach port $::env(UNBUFFERED_INPUTS) {
    insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_buffer -net_name ${port}_buffered
}
detailed_placement
estimate_parasitics -placement

# clock tree
# Skew is bounded, or the tree builder spends it on setup and leaves hold to the repair.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW)
report_cts

# the constraints again, now with propagated clocks and port budgets at the registers' mean arrival
set ::clock_tree_built 1
read_mode w
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes tree

# electrical repair, scan_en included, which mode w holds at 0
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# hold in scan shift too, whose chains are the shortest paths of the lane
read_mode shift
estimate_parasitics -placement
report_scenes setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes repaired
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 7_cts
