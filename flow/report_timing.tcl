# Placed timing in one mode (SIGNOFF_MODE), ideal clocks, slow corner

source flow/setup.tcl
load_design

estimate_parasitics -placement
set mode $::env(SIGNOFF_MODE)

# unconstrained endpoints
# check_setup also lists ends that only a set_max_delay bounds (the synchronisers behind asynchronous inputs),
# so an end counts as unconstrained only if no timed path reaches it
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
set listed 0
foreach line [split $listing \n] {
    if {[string match "Warning:*unconstrained endpoints*" $line]} {
        set listed 1
    } elseif {[string match "Warning:*" $line]} {
        set listed 0
    } elseif {$listed && [string trim $line] ne ""} {
        set name [string trim $line]
        set end [get_pins -quiet $name]
        if {![llength $end]} {
            set end [get_ports -quiet $name]
        }
        if {![llength $end] || ![llength [find_timing_paths -to $end -path_delay max]]} {
            lappend unconstrained $name
        }
    }
}
if {[llength $unconstrained]} {
    puts "timing: unconstrained [lrange $unconstrained 0 9]"
    error "timing: [llength $unconstrained] endpoints are unconstrained in mode $mode"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -violators
puts [format "timing: mode %s wns %.1f tns %.1f hold %.1f" $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
}
puts [format "place: cells %d area %.1f um2 core %.2f x %.2f um utilization %.1f%%" $cells $cell_area \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100 * $cell_area / $core_area}]]
