# Extracted wires of a routed database, for flat timing across the levels

set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
