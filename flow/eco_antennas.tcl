# antenna repair of the ECO rounds, in a session of its own
# In the session that had edited the database, the antenna repair stopped with signal 11 in its diode placement
# (runs of the clock round and of the ECO round on run S's database), so the repair reads the routed database
# afresh and edits nothing else.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TXIQ_ANTENNA_DB) 5_route.sdc

set violations [check_antennas]
puts "eco antennas: $violations nets"
if {$violations == 0} {
  exit
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
global_route -end_incremental
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  set violations [check_antennas]
  puts "eco antennas: round $round, $violations nets left"
}
if {$violations > 0} {
  error "eco antennas: $violations nets after three rounds"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(TXIQ_ANTENNA_DB)
