# Top floorplan: lane row in the east, memory cluster in the west, pins in the neighbours' order

source flow/setup.tcl
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# macros sit on a grid that keeps the cell rows (0.27 um) and the M4 and M5 tracks (0.048 um) in step
set grid_x 0.432
set grid_y 2.16
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
proc instances_of {master_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]
}

# lanes: one row, pins south, south edges LANE_BOTTOM above the die's
set lanes [lmap pair [instances_of acq_lane] { lindex $pair 1 }]
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set lane_pitch [snap [expr {$lane_width + $::env(LANE_GAP)}] $grid_x]
set row_width [expr {([llength $lanes] - 1) * $lane_pitch + $lane_width}]
set row_west [snap [expr {$die_width - $::env(LANE_EAST_MARGIN) - $row_width}] $grid_x]
set row_south [snap $::env(LANE_BOTTOM) $grid_y]
set x $row_west
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $x $row_south] -orientation R0 -exact
    set x [expr {$x + $lane_pitch}]
}
set row_east [expr {$row_west + $row_width}]
puts [format "floorplan: %d lanes of %.2f x %.2f um from x %.2f to %.2f, channels %.2f um" [llength $lanes] \
    $lane_width $lane_height $row_west $row_east [expr {$lane_pitch - $lane_width}]]

# memories: two columns west of the logic, pins turned east towards it, estimate buffers at the bottom
set memory_gap 4.32
set cluster_west [snap 12 $grid_x]
set rams {}
foreach name {u_estimator.u_est0.u_macro u_estimator.u_est1.u_macro u_estimator.u_ref.u_macro} {
    lappend rams [$block findInst $name]
}
set regfiles {}
foreach name {u_estimator.u_data0.u_macro u_estimator.u_data1.u_macro u_estimator.u_data2.u_macro
              u_estimator.u_data3.u_macro u_estimator.u_twiddle.u_macro} {
    lappend regfiles [$block findInst $name]
}
set columns [list $cluster_west $rams]
lassign [size_of [lindex $rams 0]] ram_width
set channel 10
lappend columns [snap [expr {$cluster_west + $ram_width + $channel}] $grid_x] $regfiles
set cluster_east 0
foreach {column_x column} $columns {
    set y [snap [expr {$margin + 2}] $grid_y]
    foreach memory $column {
        if {$memory eq "NULL"} {
            error "floorplan: a memory instance is missing"
        }
        lassign [size_of $memory] width height
        place_macro -macro_name [$memory getName] -location [list $column_x $y] -orientation MY -exact
        set y [snap [expr {$y + $height + $memory_gap}] $grid_y]
        set cluster_east [expr {max($cluster_east, $column_x + $width)}]
    }
    if {$y > $die_height - $margin} {
        error "floorplan: memory column at x $column_x runs to y $y"
    }
}
puts [format "floorplan: memory cluster from x %.2f to %.2f" $cluster_west $cluster_east]

# no cell rows under the macros or inside their keep-out; end caps and taps on the rest
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)

# pins: bits of a bus from a list of names, in the given order
proc bits {names} {
    set found {}
    foreach name $names {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            error "floorplan: no port $name"
        }
        lappend found [get_full_name $port]
    }
    return $found
}
proc bus {name low high} {
    set found {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend found "$name\[$bit\]"
    }
    return $found
}

# evenly spread pins along the south edge between two x, on the M5 tracks
proc south_pins {pins west east} {
    set pitch 0.048
    set step [expr {($east - $west) / max(1, [llength $pins] - 1)}]
    set x $west
    foreach pin $pins {
        set track [expr {0.012 + round(($x - 0.012) / $pitch) * $pitch}]
        place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $track 0.1] \
            -pin_size {0.024 0.2} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# estimate port under the memory cluster, read data in the equalizer's order (I and Q bit by bit)
set estimate [bits [concat [bus est_raddr 0 8] est_ren]]
for {set bit 0} {$bit < 16} {incr bit} {
    lappend estimate "est_rdata\[$bit\]" "est_rdata\[[expr {$bit + 16}]\]"
}
lappend estimate est_rvalid est_ready
south_pins $estimate $cluster_west $cluster_east

# samples under the lane row's middle half, in the deserializer's bit-major order; the clocks take the
# three places at the middle of the lane row, so that their trunk to the nine muxes is balanced
set samples {}
for {set bit 0} {$bit < 8} {incr bit} {
    for {set sample 0} {$sample < 8} {incr sample} {
        lappend samples "smp_data\[[expr {16 * $sample + $bit}]\]" "smp_data\[[expr {16 * $sample + 8 + $bit}]\]"
    }
}
lappend samples smp_valid
set split [expr {[llength $samples] / 2}]
set middle_run [concat [lrange $samples 0 [expr {$split - 1}]] {clk_w clk_n scan_clk} [lrange $samples $split end]]
set quarter [expr {($row_east - $row_west) / 4}]
south_pins $middle_run [expr {$row_west + $quarter}] [expr {$row_east - $quarter}]

# report between the memory cluster and the samples
set report [concat [bus rpt_data 0 47] rpt_valid]
south_pins $report [expr {$cluster_east + 8}] [expr {$row_west + $quarter - 8}]

# APB, control and test on the west edge, south to north, on the M4 tracks
set west [concat pclk presetn psel penable pwrite [bus paddr 0 11] [bus pwdata 0 31] [bus pstrb 0 3] \
    [bus pprot 0 2] [bus prdata 0 31] pready pslverr acq_rst_n rate_sel test_mode scan_en \
    [bus scan_in 0 17] [bus scan_out 0 17]]
set step [expr {($die_height - 20.0) / ([llength $west] - 1)}]
set y 10.0
foreach pin $west {
    set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer $::env(WEST_PIN_LAYER) -location [list 0.1 $track] \
        -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
}
if {[llength [concat $estimate $middle_run $report $west]] != [llength [get_ports *]]} {
    error "floorplan: [llength [concat $estimate $middle_run $report $west]] pins placed of [llength [get_ports *]]"
}

# keep the top's cells out of the macros' keep-out
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}
check_macros

save_stage 1_floorplan
