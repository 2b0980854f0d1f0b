# parasitics for the clock round, with the kit's slow-corner rules, in a session of their own
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXIQ_ROOT)/scripts/kit_extraction.tcl
load_design 5_4_clock.odb 5_route.sdc
kit_extract ss_100C_1v60 $::env(RESULTS_DIR)/5_4_clock_max.spef
