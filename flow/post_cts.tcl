# port delays follow the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(TXIQ_SDC)
estimate_parasitics -placement

source $::env(TXIQ_ROOT)/flow/clock_balance.tcl

repair_timing_helper
detailed_placement
