# Scan swap: every engine flop becomes the scan flop of the same drive, shift enable on scan_en

source flow/setup.tcl
load_design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

proc excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> plain flavour]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        incr kept
        continue
    }
    set scan [dict get [string map {: " "} $::env(SCAN_FLOP_MAP)] $plain]
    set scan_master [$db findMaster ${scan}_ASAP7_75t_$flavour]

    # the new cell takes the old one's name and nets; its scan input is joined when the chains are stitched
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $term] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left plain (clock mux and synchronisers)"

save_stage 3_scan_swap
