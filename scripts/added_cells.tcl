# Cells that the layout added to a routed level (hold, repair, port and remapped), by where they sit and
# what forces them, with hold chains in series, a few paths of each group, and the clock arrival of the
# level's register groups at SS

foreach name {DESIGN_NAME STAGE_INPUT ADDED_REPORT} {
    if {![info exists ::env($name)]} {
        error "added: $name is not set"
    }
}
set top_level [expr {$::env(DESIGN_NAME) eq "acq_top"}]
set ::env(STAGE_DIR) [file dirname $::env(ADDED_REPORT)]
if {$top_level} {
    source flow/top_route_setup.tcl
} else {
    source flow/route_setup.tcl
}
if {![llength [info procs clock_arrival]]} {
    # clock arrival at a pin in one scene, midway between early and late, in ps
    proc clock_arrival {pin scene clock} {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no arrival of $clock at [get_full_name $pin] in $scene"
        }
        expr {($early + $late) / 2}
    }
}
set ::clock_tree_built 1
read_mode w
read_mode n
read_mode shift
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ADDED_REPORT) w]
proc out {line} {
    puts $::report $line
    puts $line
}

# kinds, by the names that the flow gives the cells it adds
proc kind_of {name} {
    switch -regexp -- $name {
        {^hold}                                      { return hold }
        {^(rebuffer|split)}                          { return "repair, setup" }
        {^load_slew}                                 { return "repair, slew" }
        {^max_length}                                { return "repair, length" }
        {^eco_slew}                                  { return "repair, slew" }
        {^remap}                                     { return remapped }
        {^(input|output)[0-9]+$}                     { return port }
        {^[a-z_0-9]+_buffer[0-9]*$}                  { return port }
    }
    return ""
}

# walks through added buffers to the cells and ports at either end
proc is_added {inst} {
    expr {[kind_of [$inst getName]] ne "" && [llength [$inst getITerms]] > 0}
}
proc single_input {inst} {
    set inputs 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1}
}
proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}
# the first cell or port upstream that the layout did not add
proc source_of {inst} {
    set seen 0
    while {[is_added $inst] && [single_input $inst] && [incr seen] < 200} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return "none"
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return "port [$bterm getName]"
            }
            return "none"
        }
        set inst [$driver getInst]
        if {![is_added $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "[$inst getName]"
}
# cells and ports downstream that the layout did not add, and the most hold buffers met on the way
proc loads_of {inst} {
    set loads {}
    set deepest 0
    set front [list [list $inst [string match hold* [$inst getName]]]]
    while {[llength $front]} {
        lassign [lindex $front 0] cell depth
        set front [lrange $front 1 end]
        set net [output_net $cell]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend loads "port [$bterm getName]"
            set deepest [expr {max($deepest, $depth)}]
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set next [$term getInst]
            if {[is_added $next] && [single_input $next]} {
                lappend front [list $next [expr {$depth + [string match hold* [$next getName]]}]]
            } else {
                lappend loads "[$next getName]/[[$term getMTerm] getName]"
                set deepest [expr {max($deepest, $depth)}]
            }
        }
    }
    list $loads $deepest
}

# where a cell sits, from the ends it joins
set lane_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acq_lane"} {
        dict set lane_masters [$inst getName] 1
    }
}
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return "top level"
    }
    if {[lindex $parts 0] in {u_estimator u_control} && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}
# an unnamed cell belongs to the first named cell or port that it feeds
set owners {}
proc owner_of {pin} {
    set name [file dirname $pin]
    if {[string first . $name] >= 0 || [string match "port *" $pin]} {
        return $pin
    }
    if {[dict exists $::owners $name]} {
        return [dict get $::owners $name]
    }
    set found $pin
    set seen [dict create $name 1]
    set front [list [$::block findInst $name]]
    while {[llength $front] && [dict size $seen] < 3000} {
        set inst [lindex $front 0]
        set front [lrange $front 1 end]
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set found "port [$bterm getName]"
            set front {}
            break
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set next [$term getInst]
            set next_name [$next getName]
            if {[string first . $next_name] >= 0} {
                set found "$next_name/[[$term getMTerm] getName]"
                set front {}
                break
            }
            if {![dict exists $seen $next_name]} {
                dict set seen $next_name 1
                lappend front $next
            }
        }
    }
    dict set ::owners $name $found
    return $found
}

proc where_of {source loads} {
    set ends [concat [list $source] $loads]
    set ports [lmap end $ends { expr {[string match "port *" $end] ? [lindex $end 1] : [continue]} }]
    set pins [lmap end $ends { expr {[string match "port *" $end] ? [continue] : $end} }]
    foreach port $ports {
        if {[string match scan_* $port] || $port eq "test_mode"} {
            return "scan ports"
        }
    }
    foreach pin $pins {
        if {[regexp {/(SI|SE)$} $pin]} {
            return "scan chain"
        }
    }
    if {$::top_level} {
        if {[string match "port smp_*" $source]} {
            return "sample inputs into the ingress"
        }
        foreach pin $loads {
            if {[dict exists $::lane_masters [file dirname $pin]]} {
                set pin_name [regsub {\[.*} [file tail $pin] ""]
                return "broadcast into the lanes ($pin_name)"
            }
        }
        if {[dict exists $::lane_masters [file dirname $source]]} {
            return "lane outputs into arbitration and control"
        }
        foreach pin $pins {
            if {[regexp {u_macro/} $pin]} {
                return "memory ports"
            }
        }
        foreach port $ports {
            switch -glob -- $port {
                est_*  { return "estimate port" }
                rpt_*  { return "report port" }
                p*     { return "APB ports" }
            }
        }
        if {[string match u_apb* $source]} {
            return "APB"
        }
    } else {
        if {[llength $ports]} {
            set port [regsub {\[.*} [lindex $ports 0] ""]
            return "lane ports ($port)"
        }
    }
    if {[llength $loads]} {
        set owner [owner_of [lindex $loads 0]]
        if {[string match "port *" $owner]} {
            return "logic into port [regsub {\[.*} [lindex $owner 1] {}]"
        }
        if {[dict exists $::lane_masters [file dirname $owner]]} {
            return "logic into the lanes"
        }
        return "internal, [unit_of [file dirname $owner]]"
    }
    return "internal, [unit_of $source]"
}

# every added cell, counted by kind and place; hold chains in series, by place
set counts {}
set series {}
set chains {}
set span {}
foreach inst [$block getInsts] {
    set kind [kind_of [$inst getName]]
    if {$kind eq ""} continue
    set source [source_of $inst]
    lassign [loads_of $inst] loads deepest
    set where [where_of $source $loads]
    dict incr counts [list $kind $where]
    if {$kind eq "hold"} {
        # the head of a chain counts the chain: its input comes from a cell that is not a hold buffer
        set net [input_net $inst]
        set head 1
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal] && [string match hold* [[$term getInst] getName]]} {
                    set head 0
                }
            }
        }
        if {$head} {
            dict lappend series $where $deepest
            dict lappend chains $where [list $deepest [$inst getName] $source [lindex $loads 0]]
        }
    } elseif {[string match repair* $kind]} {
        lassign [$inst getLocation] x y
        dict lappend span [list $kind $where] [list $x $y]
    }
}

out "== added cells by kind and place: $::env(DESIGN_NAME)"
set kinds [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
foreach kind $kinds {
    set total 0
    foreach key [dict keys $counts] {
        if {[lindex $key 0] eq $kind} {
            incr total [dict get $counts $key]
        }
    }
    out [format "%-18s %6d" $kind $total]
    set rows {}
    foreach key [dict keys $counts] {
        if {[lindex $key 0] eq $kind} {
            lappend rows [list [dict get $counts $key] [lindex $key 1]]
        }
    }
    foreach row [lsort -integer -decreasing -index 0 $rows] {
        out [format "    %6d  %s" {*}$row]
    }
}

out "== hold chains: place, chains, buffers in series (most, and chains with more than 3)"
foreach where [lsort [dict keys $series]] {
    set lengths [dict get $series $where]
    set longest [tcl::mathfunc::max {*}$lengths]
    set over [llength [lsearch -all -integer -exact -not [lmap n $lengths { expr {$n > 3} }] 0]]
    out [format "    %-50s %5d chains, most %2d in series, %5d over 3" $where [llength $lengths] $longest $over]
}

# repair buffers: where they stand, as a box of the die
out "== repair buffers: place, count, box of their positions in um"
foreach key [lsort [dict keys $span]] {
    set xs [lmap point [dict get $span $key] { expr {[lindex $point 0] / double($dbu)} }]
    set ys [lmap point [dict get $span $key] { expr {[lindex $point 1] / double($dbu)} }]
    if {[llength $xs] < 20} continue
    out [format "    %-16s %-50s %5d  x %.0f to %.0f, y %.0f to %.0f" [lindex $key 0] [lindex $key 1] [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# the longest chains of each place, with their worst hold path at FF
out "== hold paths: the longest chain of each place, worst hold at FF in mode w"
foreach where [lsort [dict keys $chains]] {
    set longest [lindex [lsort -integer -decreasing -index 0 [dict get $chains $where]] 0]
    lassign $longest length name source load
    out [format "-- %s: %d in series from %s to %s" $where $length $source $load]
    foreach scene {w_FF w_SS} {
        with_output_to_variable text {
            report_checks -path_delay min -through [get_pins $name/A] -scene $scene -format full_clock_expanded -digits 1
        }
        foreach line [split $text \n] {
            if {[regexp {(Startpoint|Endpoint|clock network delay|clock clk_w \(rise edge\)|library hold|clock reconvergence|slack|data arrival time|clock uncertainty|input external delay)} $line]} {
                out "   $scene $line"
            }
        }
    }
}

# clock arrival at SS of the level's register groups, mean, earliest and latest, in ps
out "== clock arrival at SS by register group, in ps"
foreach {clock mode} {clk_w w clk_n n} {
    set_mode $mode
    set groups {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [file dirname $name]
        if {[dict exists $::lane_masters $cell]} continue
        set group [unit_of $cell]
        if {[string match *u_macro* $name]} {
            set group "memories' clock pins"
        } elseif {[string match *u_clk_mux* $name]} {
            set group "clock mux"
        }
        dict lappend groups $group [clock_arrival $pin ${mode}_SS $clock]
    }
    if {$top_level} {
        foreach lane [lsort [dict keys $lane_masters]] {
            set pin [get_pins $lane/$clock]
            dict lappend groups "lanes' clock pins" [clock_arrival $pin ${mode}_SS $clock]
        }
    }
    dict for {group times} $groups {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        out [format "    %-6s %-40s %5d  mean %6.1f  %6.1f to %6.1f" $clock $group [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}
close $report
