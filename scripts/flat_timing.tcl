# Flat timing of the top with the eight lanes as routed netlists, one mode and corner a session
# (FLAT_MODE, FLAT_CORNER); the lanes' wires come from one SPEF read once for each instance

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/acq_top.sdc"}]

# inputs, every one required
set inputs {}
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "flat: $name is missing or unreadable: [expr {[info exists ::env($name)] ? $::env($name) : {unset}}]"
    }
    dict set inputs $name $::env($name)
}

# libraries of the corner, and the memories' single view
foreach lib [concat $::env(LIB_FILES_$corner) $::env(MEMORY_LIBS)] {
    read_liberty $lib
}

# both levels, linked at the top
read_verilog [dict get $inputs LANE_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
link_design acq_top

# wires of the top, and of each lane at its instance; the SDC has a variable lanes of its own
read_spef [dict get $inputs TOP_SPEF]
set lane_names {}
for {set index 0} {$index < 8} {incr index} {
    if {![llength [get_cells -quiet u_lane$index]]} {
        error "no lane instance u_lane$index"
    }
    lappend lane_names u_lane$index
}
foreach lane $lane_names {
    read_spef -path $lane [dict get $inputs LANE_SPEF]
}
report_parasitic_annotation -report_unannotated

# constraints of the mode, with the clocks propagated
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc

# The SDC stops the clocks that a mode does not use at the lanes' pins, which are only a module's pins in the
# flat netlist and stop nothing there, so the lanes' own muxes are held here as the lane's constraints hold them.
if {$mode in {w n}} {
    foreach lane $lane_names {
        set_case_analysis [expr {$mode eq "w"}] [get_pins $lane/u_clk_mux.u_gate_w.u_gate/ENA]
        set_case_analysis [expr {$mode eq "n"}] [get_pins $lane/u_clk_mux.u_gate_n.u_gate/ENA]
    }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat: %s %s setup %.1f tns %.1f hold %.1f ps" $mode $corner $setup [sta::total_negative_slack -max] $hold]
if {$setup < 0 || $hold < 0} {
    error "flat: $mode $corner FAIL, negative slack"
}
