# Synthesis of one level, driven by tools/tools.mk

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_NETLIST)

set_thread_count $::env(SYNTH_THREADS)

# libraries: slow corner, standard cells first since the first sets the units, macros last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}] {
    read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin; latches, scan flops and clock gates come only from the wrappers or
# from the flow's scan swap
set_dont_use $::env(DONT_USE_CELLS)

# sources; a hardened partition stays an instance of its views
set boxes {}
foreach module [expr {[info exists ::env(BLACKBOX_MODULES)] ? $::env(BLACKBOX_MODULES) : ""}] {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

# registers stay as written, so that the reference check pairs them by name and the scan swap sees every one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

link_design $top

# wrappers (clock gate, synchronisers, clock mux) and the kit cells in them stay as written
set kept [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_*"]
foreach pattern $::env(KEPT_INSTANCES) {
    lappend kept {*}[get_cells -hierarchical -quiet $pattern]
}
if {[llength $kept]} {
    set_dont_touch $kept
}
puts "synth: [llength $kept] wrapper instances and kit cells kept"

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# inner stages for the equivalence check, which guide its search and leave the netlist as it is
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) -seed $::env(SYNTH_SEED) {*}$stages

write_netlist $out
report_cell_usage
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 5 -format end
report_checks -path_count 1
