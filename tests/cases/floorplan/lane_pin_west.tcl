# Bad floorplan for the floorplan check: smp_valid moved from the south edge to the west edge

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2 / 1000.0}]
place_pin -pin_name smp_valid -layer M4 -location [list 0 $middle] -pin_size {0.2 0.024} -force_to_die_boundary
write_def $::env(BAD_DEF)
