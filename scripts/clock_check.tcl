# Skew and insertion of clk_acq across both levels, from the routed netlists and their wires: within each
# lane, across the lanes and the top, and the latest arrival, in modes w and n at SS and FF, with scan_clk
# in mode shift for information

set limits {lane 80.0 across 100.0 insertion 600.0}

foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "clock: $name is missing or unreadable"
    }
}

# both corners as scenes of each mode
foreach corner {SS FF} {
    foreach lib $::env(LIB_FILES_$corner) {
        read_liberty $lib
    }
}
foreach lib $::env(MEMORY_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design acq_top
set lane_names {}
for {set index 0} {$index < 8} {incr index} {
    if {![llength [get_cells -quiet u_lane$index]]} {
        error "no lane instance u_lane$index"
    }
    lappend lane_names u_lane$index
}

set ::clock_tree_built 1
set memory_libs [lmap lib [get_libs {fakeram* fakeregfile*}] { get_name $lib }]
foreach mode {w n shift} {
    set_mode $mode
    foreach corner {SS FF} {
        set libs [lmap lib [get_libs *_${corner}_*] { get_name $lib }]
        define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $memory_libs]
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode constraints/acq_top.sdc
    # the lanes' muxes held as in the lane's constraints, since the SDC's set_sense on the lanes' pins has
    # no pin to act at in a flat netlist
    if {$mode ne "shift"} {
        foreach lane $lane_names {
            set_case_analysis [expr {$mode eq "w"}] [get_pins $lane/u_clk_mux.u_gate_w.u_gate/ENA]
            set_case_analysis [expr {$mode eq "n"}] [get_pins $lane/u_clk_mux.u_gate_n.u_gate/ENA]
        }
    }
}
read_spef $::env(TOP_SPEF)
foreach lane $lane_names {
    read_spef -path $lane $::env(LANE_SPEF)
}

# clock arrival at a register's clock pin, midway between early and late, in ps
proc arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# the registers behind the muxes, by partition; the muxes' own flops run on the clocks before the muxes
set failures 0
# scan_clk has no limit of its own, so its lines are marked info and never fail
foreach {mode clock} {w clk_w n clk_n shift scan_clk} {
    set_mode $mode
    set judged [expr {$mode ne "shift"}]
    set pins [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match *u_clk_mux* $name]} continue
        set name
    }]
    foreach corner {SS FF} {
        set scene ${mode}_$corner
        set parts {}
        foreach name $pins {
            set time [arrival [get_pins $name] $scene $clock]
            if {$time eq ""} continue
            # the memories' clock pins stand apart from the top's registers, since they are clocked ahead of them
            if {[string match u_lane* $name]} {
                set part [lindex [split $name /] 0]
            } elseif {[string match *u_macro* $name]} {
                set part memories
            } else {
                set part top
            }
            dict lappend parts $part $time
        }
        set all {}
        set worst_lane 0.0
        foreach part [concat $lane_names top memories] {
            if {![dict exists $parts $part]} {
                puts "clock: $scene $part has no register on $clock"
                incr failures
                continue
            }
            set times [dict get $parts $part]
            lappend all {*}$times
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set lane [expr {$part in $lane_names}]
            set verdict [expr {$lane && $high - $low > [dict get $limits lane] ? "FAIL" : $lane ? "ok" : "info"}]
            if {$lane && $high - $low > $worst_lane} {
                set worst_lane [expr {$high - $low}]
            }
            if {!$judged && $verdict ne "info"} {
                set verdict info
            } elseif {$verdict eq "FAIL"} {
                incr failures
            }
            puts [format "clock: %s %-8s %5d registers %6.1f to %6.1f ps, mean %6.1f, skew %5.1f %s" \
                $scene $part [llength $times] $low $high $mean [expr {$high - $low}] $verdict]
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set across [expr {$high - $low > [dict get $limits across] ? "FAIL" : "ok"}]
        set latest [expr {$corner eq "SS" && $high > [dict get $limits insertion] ? "FAIL" : "ok"}]
        if {$judged} {
            incr failures [expr {($across eq "FAIL") + ($latest eq "FAIL")}]
        } else {
            set across info
            set latest info
        }
        puts [format "clock: %s worst skew in a lane %.1f ps (limit %.0f) %s" $scene $worst_lane \
            [dict get $limits lane] [expr {!$judged ? "info" : $worst_lane > [dict get $limits lane] ? "FAIL" : "ok"}]]
        puts [format "clock: %s across lanes and top skew %.1f ps (limit %.0f) %s" $scene [expr {$high - $low}] \
            [dict get $limits across] $across]
        puts [format "clock: %s insertion %.1f ps (limit %.0f at SS) %s" $scene $high [dict get $limits insertion] $latest]
    }
}

if {$failures} {
    error "clock: $failures checks fail"
}
puts "clock: all checks pass"
