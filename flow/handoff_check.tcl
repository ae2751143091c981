# Read-back of one level's hand-off views: LEF, netlist, SPEF and every Liberty view

set name $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set check $::env(CHECK_DIR)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "handoff-check: FAIL $message"
}

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "handoff-check: FAIL $path is missing or empty"
    }
    return $path
}

# abstract and the views it is placed with
read_lef [require $::env(TECH_LEF)]
foreach lef [concat $::env(SC_LEF) $::env(LINK_LEFS)] {
    read_lef [require $lef]
}
if {[catch {read_lef [require $views/$name.lef]} message]} {
    fail "$name.lef does not load: $message"
}
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL" || $master eq ""} {
    error "handoff-check: FAIL $name.lef has no macro $name"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set lef_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        incr lef_pins
    }
}
set size_file [open $check/lef_size.txt w]
puts $size_file "$name $width $height"
close $size_file
puts "handoff-check: $name.lef macro $name $width x $height um, $lef_pins signal pins"

# netlist, linked against the cells' and blocks' views
foreach lib [concat $::env(LIB_FILES_SS) $::env(LINK_LIBS)] {
    read_liberty [require $lib]
}
if {[catch {read_verilog [require $views/$name.v]; link_design $name} message]} {
    error "handoff-check: FAIL $name.v does not link: $message"
}
set block [ord::get_db_block]
set instances [$block getInsts]
# taps and fillers have no signal pins and no timing view
set masters {}
foreach instance $instances {
    set cell_master [$instance getMaster]
    foreach mterm [$cell_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            dict incr masters [$cell_master getName]
            break
        }
    }
}
set unlinked [lmap master [dict keys $masters] {
    expr {[llength [get_lib_cells -quiet */$master]] ? [continue] : $master}
}]
if {[llength $unlinked]} {
    fail "$name.v: cells without a Liberty view: $unlinked"
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[llength $ports] != $lef_pins} {
    fail "$name.v has [llength $ports] ports, $name.lef $lef_pins signal pins"
}
puts "handoff-check: $name.v linked, [llength $instances] instances, [llength [$block getNets]] nets,\
    [llength $ports] ports"

# wires: every net that joins a driver to another pin must be annotated
set spef [require $views/$name.spef]
set spef_nets [exec grep -c {^\*D_NET} $spef]
if {$spef_nets > [llength [$block getNets]]} {
    fail "$name.spef has $spef_nets nets, $name.v [llength [$block getNets]]"
}
if {[catch {read_spef $spef} message]} {
    fail "$name.spef does not load: $message"
} else {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\S+)\s*$} $line -> pin_name]} {
            set term [$block findITerm $pin_name]
            if {$term eq "NULL"} {
                set term [$block findBTerm $pin_name]
            }
            if {$term eq "NULL"} {
                error "handoff-check: FAIL unparsed annotation line: $line"
            }
            set net [$term getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unannotated $pin_name
            }
        } elseif {![regexp {^(Found \d+ (partially )?unannotated drivers\.|\s*)$} $line]} {
            error "handoff-check: FAIL unparsed annotation line: $line"
        }
    }
    if {[llength $unannotated]} {
        fail "$name.spef leaves [llength $unannotated] connected nets without wires, first\
            [lrange $unannotated 0 4]"
    }
    puts "handoff-check: $name.spef $spef_nets nets read, [llength $unannotated] connected nets without wires"
}

# Liberty views: loaded, every port a pin, and every arc that the mode's constraints ask for
foreach mode $::env(HANDOFF_MODES) {
    source [require $check/expect_$mode.tcl]
    foreach corner $::env(HANDOFF_CORNERS) {
        set view ${name}_${mode}_$corner
        if {[catch {read_liberty [require $views/$view.lib]} message]} {
            fail "$view.lib does not load: $message"
            continue
        }
        set cell [get_lib_cells -quiet $view/$name]
        if {![llength $cell]} {
            fail "$view.lib has no cell $name"
            continue
        }
        set pins {}
        foreach pin [get_lib_pins $view/$name/*] {
            dict set pins [get_name $pin] 1
        }
        set missing [lmap port $expected_ports {expr {[dict exists $pins $port] ? [continue] : $port}}]
        if {[llength $missing]} {
            fail "$view.lib lacks [llength $missing] pins of the netlist, first [lrange $missing 0 4]"
        }

        set roles {}
        set arcs 0
        foreach arc_set [$cell timing_arc_sets] {
            set role [$arc_set role]
            dict lappend roles $role [[$arc_set to] name]
            incr arcs
        }
        foreach {label role expected} [list setup setup $expected_setup hold hold $expected_hold \
                clock-to-output {Reg Clk to Q} $expected_outputs] {
            set found [lsort -unique [expr {[dict exists $roles $role] ? [dict get $roles $role] : {}}]]
            set lost [lmap port $expected {expr {$port in $found ? [continue] : $port}}]
            if {[llength $lost]} {
                fail "$view.lib: [llength $lost] of [llength $expected] ports have no $label arc, first\
                    [lrange $lost 0 4]"
            }
            dict set counts $label "[llength $found] ([llength $expected] required)"
        }
        puts [format "handoff-check: %-20s %4d arcs, ports with setup %s, hold %s, clock to output %s" \
            $view.lib $arcs [dict get $counts setup] [dict get $counts hold] [dict get $counts clock-to-output]]
    }
}

if {[llength $failures]} {
    error "handoff-check: FAIL $name, [llength $failures] views failed"
}
puts "handoff-check: $name views load and keep their arcs"
