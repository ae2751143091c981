# Port buffers and the clock trunks: clk_w, clk_n and scan_clk from their south pins to the eight lanes'
# clock pins and the top's own muxes, as balanced binary trees of buffers placed by hand

source flow/top_route_setup.tcl
read_mode w

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# buffer_ports leaves out the clocks and the ports that mode w holds by case analysis. The trunks' root
# buffers serve clk_w, clk_n and scan_clk, and pclk and the held inputs get one by hand.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach port $::env(UNBUFFERED_INPUTS) {
    insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# The top's scan outputs come from gates that mode w holds at 0 through test_mode, so buffer_ports passes
# them by too.
foreach port $::env(UNBUFFERED_OUTPUTS) {
    set net [get_full_name [get_nets -of_objects [get_ports $port]]]
    set name [regsub -all {\W} $port _]
    insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER) -buffer_name ${name}_buffer -net_name ${name}_buffered
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a trunk buffer at x, y in um, its input on net input
proc trunk_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $name
    lappend ::trunk_nets ${name}_out
    return $output
}

# lanes from west to east
set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acq_lane"} continue
    list [[$inst getBBox] xMin] $inst
}]]
set lanes [lmap pair $lanes { lindex $pair 1 }]

# one trunk for each clock, each on rows of its own
# The root at the pin drives a centre buffer midway between the lane row's halves, and every lane is then
# reached through the same three levels (half, pair, lane) over the same lengths of wire, so the eight
# arrivals agree by construction. Each group of the top's own sinks gets a branch of its own from the
# root, and the clock tree stage pads the lanes' or the top's side to the other's latency.
set trunk_cells {}
set trunk_nets {}
set trunk_rows {clk_w 8.0 clk_n 11.0 scan_clk 14.0}
set lane_rows {clk_w 21.0 clk_n 22.35 scan_clk 23.7}
set strong $::env(TRUNK_BUFFER)
set weak $::env(TRUNK_LEAF_BUFFER)
foreach clock {clk_w clk_n scan_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set trunk_y [dict get $trunk_rows $clock]
    set lane_y [dict get $lane_rows $clock]

    # sinks: the lanes' pins, and the top's own cells grouped by their module
    set lane_x {}
    foreach lane $lanes {
        set term [$lane findITerm $clock]
        lappend lane_x [expr {[lindex [centre [$term getBBox]] 0] / double($dbu)}]
        $term disconnect
    }
    set groups {}
    foreach term [$port_net getITerms] {
        set name [[$term getInst] getName]
        dict lappend groups [lindex [split $name .] 0] $term
    }

    # root at the pin, centre of the lane row
    lassign [centre [[$block findBTerm $clock] getBBox]] pin_x
    set pin_x [expr {$pin_x / double($dbu)}]
    set root [trunk_buffer ${clock}_trunk_root $strong $pin_x 3.0 $port_net]
    set half_x [list [expr {([lindex $lane_x 0] + [lindex $lane_x 3]) / 2}] \
                     [expr {([lindex $lane_x 4] + [lindex $lane_x 7]) / 2}]]
    set centre_net [trunk_buffer ${clock}_trunk_centre $strong [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}] \
        $trunk_y $root]

    # halves, pairs and lanes
    set index 0
    foreach side {west east} x $half_x {
        set half [trunk_buffer ${clock}_trunk_$side $strong $x $trunk_y $centre_net]
        for {set pair 0} {$pair < 2} {incr pair} {
            set first [expr {4 * ($side eq "east") + 2 * $pair}]
            set x [expr {([lindex $lane_x $first] + [lindex $lane_x [expr {$first + 1}]]) / 2}]
            set pair_net [trunk_buffer ${clock}_trunk_pair$index $strong $x $trunk_y $half]
            incr index
            foreach lane_index [list $first [expr {$first + 1}]] {
                set lane [lindex $lanes $lane_index]
                set lane_net [trunk_buffer ${clock}_trunk_lane$lane_index $weak [lindex $lane_x $lane_index] $lane_y $pair_net]
                [$lane findITerm $clock] connect $lane_net
            }
        }
    }

    # the top's own muxes, each group on a branch of its own from the root, with its buffer among them
    dict for {group terms} $groups {
        set x 0.0
        set y 0.0
        foreach term $terms {
            lassign [centre [[$term getInst] getBBox]] term_x term_y
            set x [expr {$x + $term_x / double($dbu) / [llength $terms]}]
            set y [expr {$y + $term_y / double($dbu) / [llength $terms]}]
        }
        set top_net [trunk_buffer ${clock}_trunk_$group $strong $x $y $root]
        foreach term $terms {
            $term disconnect
            $term connect $top_net
        }
        puts [format "trunk: %s feeds %d pins of %s at %.1f, %.1f um" $clock [llength $terms] $group $x $y]
    }
    puts [format "trunk: %s from the pin at x %.1f um to lanes at x %.1f to %.1f um" $clock $pin_x \
        [lindex $lane_x 0] [lindex $lane_x end]]
}

# the repairs and the tree builder leave the trunks as built
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
detailed_placement
check_placement -verbose

# arrivals at the trunks' ends, with ideal wires on the placement
set ::clock_tree_built 1
read_mode w
read_mode n
read_mode shift
estimate_parasitics -placement
foreach {clock mode} {clk_w w clk_n n scan_clk shift} {
    foreach corner {SS FF} {
        set times [lmap lane $lanes { clock_arrival [get_pins [$lane getName]/$clock] ${mode}_$corner $clock }]
        set times [lsort -real $times]
        puts [format "trunk: %s %s lanes %.1f to %.1f ps, spread %.1f ps" $clock $corner [lindex $times 0] \
            [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

save_stage 7_trunk
