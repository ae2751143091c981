# The top's own tree behind its clock muxes, the memories hung on it, the trunks' top branches padded to
# the lanes' latency, then timing repair in every mode at SS and FF

source flow/top_route_setup.tcl
read_mode w
source $::env(LANE_LATENCY)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories off the clock
# The tree builder puts memories on a macro tree of their own, clocked well ahead of the registers, so
# their clock pins leave the net for the build and join the register tree after it.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni {clk rclk wclk}} continue
        lappend memory_pins $term
        $term disconnect
    }
}
puts "tree: [llength $memory_pins] memory clock pins taken off"

# clock gates off the clock, beside the mux
# Built as sinks of the register tree, the gates would start their own trees at its leaves, some 300 ps
# after the registers. They move next to the mux, and their clock pins join the mux's output after the
# build, so that their trees start at the root.
proc net_of {pin} {
    set term [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]]
    [$term getNet] getName
}
set mux [$block findInst u_clk_mux.u_test_mux]
set gates {u_estimator.u_datapath_gate.u_gate u_estimator.u_capture.u_clock_gate.u_gate}
set gate_pins {}
set offset 0
foreach name $gates {
    set gate [$block findInst $name]
    lappend gate_pins [$gate findITerm CLK]
    [$gate findITerm CLK] disconnect
    lassign [$mux getLocation] x y
    $gate setLocation [expr {$x + round((2.0 + 1.5 * [incr offset]) * $dbu)}] $y
}

# the top's trees, on the muxes' outputs and behind the clock gates; the trunks stay as built
set tree_nets [lmap pin [concat u_clk_mux.u_test_mux/Y u_pclk_mux.u_mux/Y [lmap gate $gates { string cat $gate /GCLK }]] {
    net_of $pin
}]
set acq_net [lindex $tree_nets 0]
clock_tree_synthesis -clk_nets $tree_nets -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CTS_BUFFERS)
report_cts
foreach term $gate_pins {
    $term connect [$block findNet $acq_net]
}

# registers behind a net, through the tree's buffers and inverters, not through gates
proc registers_behind {net} {
    set found {}
    set leaves {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend front $output
                }
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                lappend found "[$inst getName]/[[$term getMTerm] getName]"
                dict set leaves [$net getName] $net
            }
        }
    }
    list $found $leaves
}

# memories onto the register tree, each at the leaf whose driver is nearest its clock pin
set memory_leaves {}
lassign [registers_behind [$block findNet $acq_net]] main_registers leaves
foreach term $memory_pins {
    set pin_box [$term getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set best ""
    set best_distance 1e18
    dict for {name net} $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set box [[$driver getInst] getBBox]
            set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $term connect $best
    dict lappend memory_leaves [[$term getInst] getName] [list $term $pin_x $pin_y]
    puts [format "tree: %s/%s on %s, driver %.1f um away" [[$term getInst] getName] [[$term getMTerm] getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

set memory_buffers {}
# Each memory's clock pins load a leaf with some 25 fF each, which took the leaves' slew to 100 ps at TT,
# so each memory gets a buffer of its own at its pins.
dict for {memory pins} $memory_leaves {
    lassign [lindex $pins 0] term pin_x pin_y
    set loads [lmap pin $pins { string cat $memory / [[[lindex $pin 0] getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins [get_pins $loads] \
        -location [list [expr {$pin_x / double($dbu) + 1.5}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name [lindex [split $memory .] 1]_clock -net_name [lindex [split $memory .] 1]_clock]
    set_dont_touch $buffer
    dict set memory_buffers $memory [get_full_name $buffer]
}

# propagated clocks from here on, every mode loaded
set ::clock_tree_built 1
read_mode w
read_mode n
read_mode shift
estimate_parasitics -placement

# buffers ahead of the load pins until the arrival at the first of them has moved by delay
proc pad {loads delay clock scene name} {
    set probe [get_pins [lindex $loads 0]]
    set start [clock_arrival $probe $scene $clock]
    set cells [lsort -unique [lmap pin $loads { file dirname $pin }]]
    unset_dont_touch [get_cells $cells]
    set box [[$::block findInst [lindex $cells 0]] getBBox]
    set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    set pads {}
    for {set count 0} {$count < 40} {incr count} {
        set moved [expr {[clock_arrival $probe $scene $clock] - $start}]
        if {$moved >= $delay - $::env(TRUNK_BALANCE_TOLERANCE)} break
        unset_dont_touch [get_nets -of_objects $probe]
        lappend pads [insert_buffer -buffer_cell $::env(TRUNK_PAD_BUFFER) -load_pins [get_pins $loads] \
            -location $location -buffer_name ${name}_pad -net_name ${name}_pad]
        estimate_parasitics -placement
    }
    if {[llength $pads]} {
        set_dont_touch $pads
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $pads]]
    }
    set_dont_touch [get_cells $cells]
    puts [format "balance: %s padded by %d buffers, %.1f ps of %.1f ps" $name $count \
        [expr {[clock_arrival $probe $scene $clock] - $start}] $delay]
}

# memories ahead of the registers
# A memory's inputs need 50 ps of hold at every corner, and on the registers' leaves, behind a buffer of
# their own, the memories were clocked 30 to 65 ps after the registers and took some 2,000 hold buffers
# (r29). Each memory's buffer climbs the register tree a level at a time, to beside the new driver so that
# the upper net takes one short load, until the memory is clocked about MEMORY_CLOCK_OFFSET ps ahead of the
# registers' mean at SS. A level that would take it more than MEMORY_CLOCK_WINDOW ps past that is not
# climbed, because the memories' inputs had only 81.5 ps of setup to spare in r28. The padding below
# moves the memories with their branch.
set_mode w
set target [expr {[mean_arrival $main_registers clk_w w_SS] - $::env(MEMORY_CLOCK_OFFSET)}]
dict for {memory buffer} $memory_buffers {
    set inst [$block findInst $buffer]
    set input [$inst findITerm A]
    set term [lindex [dict get $memory_leaves $memory] 0 0]
    set probe [get_pins $memory/[[$term getMTerm] getName]]
    while {[clock_arrival $probe w_SS clk_w] > $target + $::env(MEMORY_CLOCK_WINDOW)} {
        set driver ""
        foreach other [[$input getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set lower [$input getNet]
        set place [$inst getLocation]
        unset_dont_touch [get_cells $buffer]
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        lassign [$driver getLocation] x y
        $inst setLocation [expr {$x + round(2.0 * $dbu)}] $y
        estimate_parasitics -placement
        if {[clock_arrival $probe w_SS clk_w] < $target - $::env(MEMORY_CLOCK_WINDOW)} {
            $input disconnect
            $input connect $lower
            $inst setLocation {*}$place
            estimate_parasitics -placement
            set_dont_touch [get_cells $buffer]
            break
        }
        set_dont_touch [get_cells $buffer]
    }
    puts [format "tree: %s clocked at %.1f ps, target %.1f ps" $memory [clock_arrival $probe w_SS clk_w] $target]
}

# the top's own branches at SS in w: the register tree and the gates' trees are padded to the latest
set_mode w
set branches [dict create main [lindex [registers_behind [$block findNet $acq_net]] 0]]
foreach gate $gates {
    dict set branches $gate [lindex [registers_behind [$block findNet [net_of $gate/GCLK]]] 0]
}
set latest 0.0
set means {}
foreach {branch pins} $branches {
    set mean [mean_arrival $pins clk_w w_SS]
    dict set means $branch $mean
    set latest [expr {max($latest, $mean)}]
    puts [format "balance: branch %s, %d registers at %.1f ps" $branch [llength $pins] $mean]
}
set main_loads {}
foreach term [[$block findNet $acq_net] getITerms] {
    set name [[$term getInst] getName]
    if {![$term isOutputSignal] && $name ni $gates} {
        lappend main_loads $name/[[$term getMTerm] getName]
    }
}
dict for {branch mean} $means {
    if {$latest - $mean < $::env(TRUNK_BALANCE_TOLERANCE)} continue
    set loads [expr {$branch eq "main" ? $main_loads : [list $branch/CLK]}]
    set name [expr {$branch eq "main" ? "clk_acq" : [lindex [split $branch .] end-1]}]
    pad $loads [expr {$latest - $mean}] clk_w w_SS $name
}

# trunk balance at SS
# The lanes' registers sit at the lane pin's arrival plus the lane's own latency, and each of the top's
# branches (the clock mux, and for scan_clk the APB clock's mux) leads to registers of its own. The
# earlier side of each pair gets buffers: ahead of the trunk's centre for the lanes, ahead of the
# branch's buffer for the top.
set engine [dict get $branches main]
foreach gate $gates {
    lappend engine {*}[dict get $branches $gate]
}
set group_registers [dict create u_clk_mux $engine \
    u_pclk_mux [lindex [registers_behind [$block findNet [net_of u_pclk_mux.u_mux/Y]]] 0]]
foreach {clock mode} {clk_w w clk_n n scan_clk shift} {
    set scene ${mode}_SS
    set_mode $mode
    set lanes [expr {[lane_arrival $clock $scene] + $::lane_latency($mode)}]
    set root_net [[[$block findInst ${clock}_trunk_root] findITerm Y] getNet]
    set gaps {}
    foreach term [$root_net getITerms] {
        set name [[$term getInst] getName]
        if {[$term isOutputSignal] || $name eq "${clock}_trunk_centre"} continue
        set group [string range $name [string length ${clock}_trunk_] end]
        set top [mean_arrival [dict get $group_registers $group] $clock $scene]
        dict set gaps $name/A [expr {$lanes - $top}]
        puts [format "balance: %s lanes %.1f ps, %s %.1f ps" $clock $lanes $group $top]
    }
    set lane_pad [expr {max(0.0, -min(0.0, [tcl::mathfunc::min {*}[dict values $gaps]]))}]
    if {$lane_pad >= $::env(TRUNK_BALANCE_TOLERANCE)} {
        pad [list ${clock}_trunk_centre/A] $lane_pad $clock $scene ${clock}_trunk_lanes
    }
    dict for {load gap} $gaps {
        if {$gap + $lane_pad >= $::env(TRUNK_BALANCE_TOLERANCE)} {
            pad [list $load] [expr {$gap + $lane_pad}] $clock $scene [file dirname $load]
        }
    }
}

# the clock muxes' own flops
# Their enables reach the control's synchronisers as ordinary paths, so they are delayed to the engine's
# latency, as the lane does it; the clock gates stay at the head of the branch.
foreach {clock mode} {clk_w w clk_n n} {
    set scene ${mode}_SS
    set_mode $mode
    set loads {}
    foreach term [[[[$block findInst ${clock}_trunk_u_clk_mux] findITerm Y] getNet] getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend loads [$inst getName]/[[$term getMTerm] getName]
    }
    set target [mean_arrival $engine $clock $scene]
    set now [mean_arrival $loads $clock $scene]
    puts [format "balance: %s mux flops %.1f ps, engine %.1f ps" $clock $now $target]
    pad $loads [expr {$target - $now}] $clock $scene ${clock}_mux_flops
}

detailed_placement
estimate_parasitics -placement
report_scenes tree

# repair: electrical, then setup and hold in every mode at SS and FF
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
report_scenes repaired
foreach {clock mode} {clk_w w clk_n n scan_clk shift} {
    foreach corner {SS FF} {
        set scene ${mode}_$corner
        puts [format "balance: %s %s lane pins %.1f ps, top registers %.1f ps" $clock $corner \
            [lane_arrival $clock $scene] [mean_register_arrival $clock $mode $scene]]
    }
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_clock_tree
