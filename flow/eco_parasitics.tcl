# parasitics of the routed database, extracted in a session of their own for the ECO round
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_clock.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
