# Views, wire models and constraints, read at the start of every stage

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}] {
    read_liberty $lib
}

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# constraints, with every pattern of every query required to find something
# A query that matches nothing only warns in the timer and drops its constraint, so the queries are wrapped
# while the SDC is read, and the stage stops if any pattern comes back empty. Queries given -quiet may be empty.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
proc sdc_patterns {arguments} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            set patterns $word
        }
    }
    list $options $patterns
}
proc read_checked_sdc {file} {
    set ::sdc_misses {}
    foreach query $::sdc_queries {
        rename ::$query ::sdc_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_QUERY {*}$args]
            if {"-quiet" in $args} {
                return $found
            }
            lassign [sdc_patterns $args] options patterns
            if {![llength $found]} {
                lappend ::sdc_misses "QUERY $args"
            } elseif {[llength $patterns] > 1} {
                foreach pattern $patterns {
                    if {![llength [::sdc_QUERY -quiet {*}$options $pattern]]} {
                        lappend ::sdc_misses [concat QUERY $options [list $pattern]]
                    }
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $::sdc_queries {
        rename ::$query {}
        rename ::sdc_$query ::$query
    }
    if {$failed} {
        error $message
    }
    foreach miss $::sdc_misses {
        puts "sdc: nothing matches $miss"
    }
    if {[llength $::sdc_misses]} {
        error "sdc: [llength $::sdc_misses] patterns of $file match nothing"
    }
}

# a stage starts from the netlist or from the database of the stage before
proc load_design {} {
    if {[info exists ::env(STAGE_INPUT)] && [string match *.odb $::env(STAGE_INPUT)]} {
        read_db $::env(STAGE_INPUT)
    } else {
        read_verilog $::env(SYNTH_NETLIST)
        link_design $::env(DESIGN_NAME)
    }
    read_checked_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    # a level whose long wires run on the upper layers estimates them at the resistance of SIGNAL_WIRE_LAYER
    if {[info exists ::env(SIGNAL_WIRE_LAYER)]} {
        set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# macros: placed and fixed, inside the core and clear of one another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            puts "macros: $name is [string tolower [$inst getPlacementStatus]], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macros: $name lies outside the core"
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
                [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                puts "macros: $name overlaps [$other getName]"
                incr faults
            }
        }
    }
    if {$faults} {
        error "macros: $faults faults among [llength $macros] macros"
    }
    puts "macros: [llength $macros] placed legally"
}

# every stage leaves a database for the next and a DEF for openroad and sign-off
proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
