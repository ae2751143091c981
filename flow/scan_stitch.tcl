# Scan stitching by location: each chain runs up one column of flops and back down the next

source flow/setup.tcl
load_design

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
# an over-long chain is still stitched, so that placement goes on; the floorplan check fails it
if {$count > $chains * $::env(SCAN_MAX_FLOPS)} {
    puts "scan stitch: warning, $count flops do not fit in $chains chains of $::env(SCAN_MAX_FLOPS)"
}

# the gate that holds each scan_out at 0 outside test mode
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set test_mode [[$block findBTerm test_mode] getNet]

# rows of flops about 5 um high, walked in alternate directions
set band [[$block getTech] getDbUnitsPerMicron]
set band [expr {5 * $band}]
proc snake {flops band upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set turn 0
    foreach row [lsort -integer -[expr {$upward ? "increasing" : "decreasing"}] [dict keys $rows]] {
        set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
        incr turn
    }
    return $order
}

# equal shares in x; each share goes up its west half and down its east half, so it starts and ends at the south edge
set by_x [lsort -integer -index 1 $flops]
set share [expr {($count + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $by_x [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] $band 1] \
                      [snake [lrange $members $half end] $band 0]]

    # scan_in feeds the first flop, each QN feeds the next SI
    set port_index [expr {$first_port + $chain}]
    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The last QN reaches scan_out through an AND with test_mode, so that the port is 0 in the
    # functional modes, as in the RTL, and not the unreset value of the chain's last flop.
    set port [$block findBTerm "scan_out\[$port_index\]"]
    set tie [$port getNet]
    $port disconnect
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$port_index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$port_index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $gated
    set last_box [[lindex [lindex $order end] 0] getBBox]
    $gate setLocation [$last_box xMin] [$last_box yMin]
    $gate setPlacementStatus PLACED

    # a buffer drives the port, as at every other port
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_index"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$port_index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    $port connect $buffered
    puts "scan stitch: chain $chain on scan_in\[$port_index\] has [llength $order] flops"

    # the tie cell that held scan_out low goes once nothing else reads it
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
}

save_stage 5_scan_stitch
