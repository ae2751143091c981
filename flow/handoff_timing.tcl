# The top's own Liberty view in one mode, timed as one cell inside a wrapper against its ports' constraints:
# setup at SS, hold at FF

set name $::env(DESIGN_NAME)
set mode $::env(CHECK_MODE)
set views $::env(HANDOFF_DIR)
set check $::env(CHECK_DIR)
source $check/expect_$mode.tcl

read_lef $::env(TECH_LEF)
read_lef $views/$name.lef
define_corners SS FF
foreach corner {SS FF} {
    read_liberty -corner $corner $views/${name}_${mode}_$corner.lib
}
read_verilog $check/wrapper.v
link_design ${name}_wrapper

# The hand-off SDC gives the input and output delays against an inner register's clock pin, which the
# wrapper does not have, so here they are taken against the clock at the port. The slack is then short by the
# block's clock insertion delay, and it is reported, not judged.
read_sdc $check/boundary_$mode.sdc

# worst path and number of timed ports for each class of arc
proc timed_ports {corner delay arguments} {
    set ends [find_timing_paths {*}$arguments -corner $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ports {}
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {"-from" in $arguments} {
            dict set ports [get_full_name [get_property $end startpoint]] 1
        } else {
            dict set ports [get_full_name [get_property $end endpoint]] 1
        }
    }
    list [dict keys $ports] $worst
}

set inputs [get_ports $expected_setup]
set failures 0
foreach {label corner delay arguments expected} [list \
        setup SS max [list -from $inputs] $expected_setup \
        hold FF min [list -from [get_ports $expected_hold]] $expected_hold \
        clock-to-output SS max [list -to [get_ports $expected_outputs]] $expected_outputs \
        clock-to-output FF min [list -to [get_ports $expected_outputs]] $expected_outputs] {
    lassign [timed_ports $corner $delay $arguments] ports worst
    set lost [lmap port $expected {expr {$port in $ports ? [continue] : $port}}]
    if {$worst eq "" || [llength $lost]} {
        puts "handoff-check: FAIL ${name}_$mode $label at $corner: [llength $lost] of [llength $expected] ports\
            untimed, first [lrange $lost 0 4]"
        incr failures
        continue
    }
    puts [format "handoff-check: %-10s %-16s %s %s %4d of %4d ports timed, worst slack %8.1f ps at the port clock" \
        ${name}_$mode $label $corner $delay [llength $ports] [llength $expected] $worst]
}

report_checks -path_delay max -corner SS -format full_clock_expanded -fields {input_pins}
report_checks -path_delay min -corner FF -format full_clock_expanded -fields {input_pins}

if {$failures} {
    error "handoff-check: FAIL ${name}_$mode, $failures classes of arcs are not timed"
}
