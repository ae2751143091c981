# Lane floorplan: a 1:3 core at the planned utilization, every pin on the south edge

source flow/setup.tcl
load_design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cell area, with each flop counted at its scan twin's size since the swap comes after this stage
set scan_area {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    foreach master [get_lib_cells */${scan}_ASAP7_75t_*] {
        dict set scan_area $plain [get_property $master area]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set kind [lindex [split [$master getName] _] 0]
    if {[dict exists $scan_area $kind]} {
        set area [dict get $scan_area $kind]
    }
    set cell_area [expr {$cell_area + $area}]
}

# core of 1 by CORE_ASPECT_RATIO, snapped to sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $::env(CORE_ASPECT_RATIO) / $row_height) * $row_height}]
set margin [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# pins west to east in the plan's order
set pins {}
foreach bus $::env(PIN_ORDER) {
    set bits [get_ports -quiet $bus]
    if {![llength $bits]} {
        set bits [get_ports -quiet "${bus}\[*\]"]
    }
    if {![llength $bits]} {
        error "floorplan: no port $bus"
    }
    # buses run from the highest bit down, as declared
    set named [lmap bit $bits { get_full_name $bit }]
    lappend pins {*}[lsort -dictionary -decreasing $named]
}
if {[llength $pins] != [llength [get_ports *]]} {
    error "floorplan: [llength $pins] pins placed of [llength [get_ports *]] ports"
}

set layer [$tech findLayer $::env(PIN_LAYER)]
set track_pitch [expr {[lindex [[$block findTrackGrid $layer] getGridPatternX 0] 2] / double($dbu)}]
set track_origin [expr {[lindex [[$block findTrackGrid $layer] getGridPatternX 0] 0] / double($dbu)}]
# spread the pins as wide as PIN_PITCH_TRACKS allows, down to one track
set free_width [expr {$die_width - 2 * $margin}]
set tracks [expr {min($::env(PIN_PITCH_TRACKS), int($free_width / (([llength $pins] - 1) * $track_pitch)))}]
if {$tracks < 1} {
    error "floorplan: [llength $pins] pins do not fit on $free_width um of the south edge"
}
set pin_pitch [expr {$tracks * $track_pitch}]
set span [expr {([llength $pins] - 1) * $pin_pitch}]
set first_track [expr {round(($die_width - $span) / 2.0 / $track_pitch)}]
set x [expr {$track_origin + $first_track * $track_pitch}]
foreach pin $pins {
    place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $x 0.1] \
        -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# well taps and end caps
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

save_stage 1_floorplan
