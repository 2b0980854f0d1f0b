# functional ECO of the stop controller on the frozen routed database (eco/monitor_rtl.patch)
# In each gated domain's island a held stop request now reloads the settle count as a lost clock does:
#   settle_q <= 16 when !clean or (stopped_q and stop_seen)
# The count's next state from the frozen logic, d, passes one new cell before each settle_q flip-flop, and the
# stopped flag comes through one new buffer in each island:
#   bit 4:    a21o   X = (stopped_q & stop_seen) | d
#   bits 0-3: a21boi Y = !(stopped_q & stop_seen) & d
# The frozen cells stay where they are; the new ones are legalized next to their flip-flops and only the nets
# whose pins changed are routed again. Antennas are repaired in the session after (flow/eco_antennas.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXIQ_ROOT)/flow/eco_route.tcl
load_design 6_0_frozen.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco monitor: no cell $name"
  }
  return $found
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "eco monitor: no instance $name"
  }
  return $found
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set touched [dict create]
set added {}
foreach domain {core tx orx} {
  set prefix u_${domain}_control
  set stopped [[[inst "$prefix/stop_ack\$_DFF_PN0_"] findITerm Q] getNet]
  set seen [[[inst "$prefix/g_gated.u_stop_sync/q\$_DFF_PN0_"] findITerm Q] getNet]
  if {$stopped eq "NULL" || $seen eq "NULL"} {
    error "eco monitor: $prefix has no stopped_q or stop_seen net"
  }
  # The stopped flag reaches the new cells through a buffer beside its flip-flop, whose net also runs to the
  # stop_ack port and the scan chain: loaded with the five new pins directly, it was rerouted to 0.82 ns of slew at
  # ss against the SDC's 0.75 (clk_core, trial on run U's database).
  set flag [odb::dbInst_create $block [master sky130_fd_sc_hd__buf_1] "eco_stopped_$domain"]
  set flag_net [odb::dbNet_create $block "eco_stopped_${domain}_q"]
  lassign [[inst "$prefix/stop_ack\$_DFF_PN0_"] getLocation] x y
  $flag setLocation $x $y
  $flag setPlacementStatus PLACED
  [$flag findITerm A] connect $stopped
  [$flag findITerm X] connect $flag_net
  lappend added "eco_stopped_$domain"
  dict set touched [$stopped getName] 1
  dict set touched [$flag_net getName] 1
  dict set touched [$seen getName] 1
  for {set bit 0} {$bit < 5} {incr bit} {
    set flop [inst "$prefix/g_gated.settle_q\\\[$bit\\\]\$_DFFE_PN0P_"]
    set d [$flop findITerm D]
    set old [$d getNet]
    if {$old eq "NULL"} {
      error "eco monitor: [$flop getName] has no D net"
    }
    set cell [expr {$bit == 4 ? "sky130_fd_sc_hd__a21o_1" : "sky130_fd_sc_hd__a21boi_1"}]
    set name "eco_settle_${domain}_$bit"
    set new [odb::dbInst_create $block [master $cell] $name]
    set net [odb::dbNet_create $block "${name}_d"]
    lassign [$flop getLocation] x y
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    [$new findITerm A1] connect $flag_net
    [$new findITerm A2] connect $seen
    [$new findITerm [expr {$bit == 4 ? "B1" : "B1_N"}]] connect $old
    $d disconnect
    $d connect $net
    [$new findITerm [expr {$bit == 4 ? "X" : "Y"}]] connect $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
    lappend added $name
    puts "eco monitor: $name ($cell) drives [$flop getName]/D from [$old getName]"
  }
}
global_connect

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $added {
  lassign [[inst $name] getLocation] x y
  puts [format "eco monitor: %s at %.2f %.2f um" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco monitor: [llength $added] cells added, [dict size $touched] nets routed again"
eco_route $::env(LOG_DIR)/6_0_monitor.log $::env(REPORTS_DIR)/6_0_monitor_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_monitor.odb
