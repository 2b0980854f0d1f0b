source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# timing from the routed wires, extracted in the session before
# With the extraction in this session, the round's detailed route stopped with DRT-1010 (non-orthogonal wires) on
# run F, so the extraction has a session of its own.
set ::clock_tree_built 1
read_sdc $::env(TXIQ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco_input.spef

# cells as routed, to find the nets that the round touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# clock-pin slew, then the last setup and hold misses
# repair_design is left out: on run L its wire buffers stopped the incremental global route with GRT-0029.
set ::clock_split_prefix clkbuf_eco_split
# A buffer added on a routed branch net left the branch driver's pin without an access point (DRT-1231, run M),
# so on a routed database only leaves are split.
set ::clock_split_branches 0
source $::env(TXIQ_ROOT)/flow/clock_slew.tcl

repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# only new and resized cells move
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $moved] new or resized cells, [dict size $touched] nets rerouted"

global_route -end_incremental
# The router can stop with DRT-1231 on a pin beside the patch. The nets of that cell lose their wires too and the
# route is repeated, at most three times.
set log $::env(LOG_DIR)/5_4_eco.log
for {set attempt 1} {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {incr attempt} {
  set stuck ""
  if {[file exists $log]} {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $line -> stuck
    }
    close $handle
  }
  if {$attempt > 3 || $stuck eq "" || [set inst [$block findInst $stuck]] eq "NULL"} {
    error "eco: detailed route failed: $message"
  }
  puts "eco: detailed route stopped at $stuck, its nets are routed again"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# antennas of the rerouted nets
# A rerouted long net can break the rule again, and each repair needs another route, so up to three rounds.
for {set round 1} {[set violations [check_antennas]] > 0 && $round <= 3} {incr round} {
  puts "eco: antenna round $round, $violations nets"
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
if {$violations > 0} {
  error "eco: $violations antenna nets after three rounds"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
