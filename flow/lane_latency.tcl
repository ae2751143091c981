# Clock latency inside the routed lane at SS, from each clock pin to the mean of its registers, for the
# top's trunk balance

set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES_SS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)

set ::clock_tree_built 1
set libraries [lmap lib [get_libs *] { get_name $lib }]
foreach mode {w n shift} {
    set_mode $mode
    define_scene ${mode}_SS -mode $mode -liberty $libraries
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(LANE_SDC)
}
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set out [open $::env(LATENCY_FILE) w]
foreach {clock mode} {clk_w w clk_n n scan_clk shift} {
    set_mode $mode
    set latency [mean_clock_arrival $clock ${mode}_SS]
    puts [format "lane latency: %s %.1f ps" $clock $latency]
    puts $out [format "set lane_latency(%s) %.1f" $mode $latency]
}
close $out
