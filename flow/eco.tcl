source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# timing from the routed wires
set ::clock_tree_built 1
read_sdc $::env(TXIQ_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# cells as routed, to find the nets that the round touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# clock sinks below a net, through clock buffers and gates
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match *clkbuf* $master] || [string match *clkdlybuf* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc shift_mean {block domain} {
  set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
  return [mean_arrival [clock_sinks [[$mux findITerm X] getNet]]]
}

# common latency in shift mode
# clk_scan reaches every register through the four root muxes, and the domains' trees differ by up to 3 ns at ss,
# so the scan ports' registers would be spread that far. Each domain but the slowest gets delay cells on its mux's
# clk_scan input, which leaves the functional latency as it is. This is done on the routed trees, whose latency
# is final; the few new nets beside the muxes stay without parasitics until the next extraction.
set long_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
set short_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set_case_analysis 1 [get_ports test_mode]
set means [dict create]
foreach domain {core tx orx ring} {
  dict set means $domain [shift_mean $block $domain]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach domain {core tx orx ring} {
  set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
  set added 0
  while {[set gap [expr {$target - [shift_mean $block $domain]}]] > 0.12 && $added < 16} {
    set master [expr {$gap > 1.0 ? $long_master : $short_master}]
    set input [$mux findITerm A1]
    set net [$input getNet]
    set cell [odb::dbInst_create $block $master scan_pad_${domain}_$added]
    set padded [odb::dbNet_create $block scan_pad_${domain}_${added}_net]
    $padded setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $padded
    $input disconnect
    $input connect $padded
    set location [$mux getLocation]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    incr added
  }
  puts [format "eco: %-4s shift-mode mean %.3f ns against %.3f ns, %d delay cells on clk_scan" $domain \
    [shift_mean $block $domain] $target $added]
}
unset_case_analysis [get_ports test_mode]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# last setup and hold misses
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
repair_antennas -iterations 5 -ratio_margin 30
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
