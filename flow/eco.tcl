source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXIQ_ROOT)/flow/eco_route.tcl
load_design 5_4_clock.odb 5_route.sdc
set block [ord::get_db_block]

# timing from the routed wires, extracted in the session before
# With the extraction in this session, the round's detailed route stopped with DRT-1010 (non-orthogonal wires) on
# run F, so the extraction has a session of its own.
# The router's SDC already holds the flow's constraints with the scan ports' shift-mode delays. Reading the flow's
# SDC again on top of it crashed the timer (run O, signal 11 in enqueueRefPinInputDelays).
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco_input.spef

# what the round would mend
# A routed database without a setup or hold miss, a net near the slew limit or a clock pin near its limit
# passes through unchanged, so that the final stage always reads this stage's database and no clean layout is
# routed again for nothing.
# The slew threshold stands 0.15 ns under the SDC's 0.75 ns, because sign-off's extraction read up to 0.1 ns more
# than this session's on a 1 mm wire (run P). Output ports count, as their wires end at the die edge.
proc net_worst_slew {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins {*}[get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins {*}[get_ports -quiet [$bterm getName]]
  }
  set worst 0.0
  foreach pin $pins {
    if {[catch {get_property $pin slew_max} slew]} {
      continue
    }
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# 0.215 ns at ss in this extraction stands for about 144 ps at tt in sign-off's, under its 150 ps (run R: a leaf
# at 0.2234 ns here read 150.1 ps there).
set eco_leaf_limit 0.215
set eco_slew_limit 0.6
set eco_setup [sta::worst_slack -max]
set eco_hold [sta::worst_slack -min]
set eco_slew_nets 0
set eco_slew_worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set worst [net_worst_slew $net]
  if {$worst >= $eco_slew_limit} {
    incr eco_slew_nets
  }
  set eco_slew_worst [expr {max($eco_slew_worst, $worst)}]
}
set eco_clock_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin lib_pin_name] in {clk0 clk1}} {
    continue
  }
  if {[get_property $pin slew_max] > $eco_leaf_limit} {
    incr eco_clock_pins
  }
}
# early clock sinks
# The clock round moves only the latest sinks up. A register that the tree builder hung on a branch net, and a
# macro whose delay chain was trimmed, can stay further before the latest sink of its domain than the skew limit
# allows (run AB: two aligner registers on level-4 branch nets of clk_core, 0.63 ns before the FIFO's
# registers, and clk_orx's capture macros and island 0.72 and 0.56 ns before the writer's registers). The bound
# here stands 0.1 ns under the skew limit, because sign-off's extraction read clk_orx's latest sink 0.09 ns later
# than this session's in run AB.
set eco_skew_bound 0.5
set_case_analysis 0 [get_ports test_mode]
set sink_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  lappend sink_arrivals [list [get_full_name [lindex $clocks 0]] $arrival [sta::sta_to_db_pin $pin]]
}
unset_case_analysis [get_ports test_mode]
set latest_arrival [dict create]
foreach item $sink_arrivals {
  lassign $item clock arrival
  if {![dict exists $latest_arrival $clock] || $arrival > [dict get $latest_arrival $clock]} {
    dict set latest_arrival $clock $arrival
  }
}
set early_sinks {}
foreach item $sink_arrivals {
  lassign $item clock arrival
  if {$clock ne "clk_scan" && $arrival < [dict get $latest_arrival $clock] - $eco_skew_bound} {
    lappend early_sinks $item
  }
}
puts [format "eco: %d clock sinks over %.2f ns before the latest sink of their clock" [llength $early_sinks] \
  $eco_skew_bound]

puts [format "eco: worst setup %.3f ns, worst hold %.3f ns" $eco_setup $eco_hold]
puts [format "eco: %d nets at or over %.2f ns of slew, worst %.3f ns" $eco_slew_nets $eco_slew_limit $eco_slew_worst]
puts [format "eco: %d register clock pins over %.3f ns" $eco_clock_pins $eco_leaf_limit]
if {$eco_setup >= 0.0 && $eco_hold >= 0.0 && $eco_slew_nets == 0 && $eco_clock_pins == 0 &&
    [llength $early_sinks] == 0} {
  puts "eco: nothing to mend, the routed database passes through unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  return
}

# cells as routed, to find the nets that the round touches
# The connections count too: repair_timing swaps the inputs of commutative gates, which leaves a cell in place
# with a routed wire on the wrong pin (run M's ECO: u_aligner/net8128 open).
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental

# clock leaves over the clock-pin limit
# repair_design is left out: on run L its wire buffers stopped the incremental global route with GRT-0029.
# A moved leaf buffer lost its input's access point (DRT-0073, run O), so the routed leaf buffer stays in place,
# and a copy on the same branch net takes the half of the registers farthest from it. Diodes and the tree
# builder's dummy loads stay on the leaf.
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  set registers {}
  set others 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [string match *diode* [$master getName]] ||
        [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [string match *dlclkp* [$master getName]]} {
      incr others
      continue
    }
    lappend registers $iterm
    set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
    if {[llength $pin] == 1 && ![catch {get_property $pin slew_max} slew] && [string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$others > 0 || [llength $registers] < 2 || $worst <= $eco_leaf_limit} {
    continue
  }
  set box [$leaf getBBox]
  set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ordered {}
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ordered [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y $iterm]
  }
  set farthest [lrange [lsort -integer -decreasing -index 0 $ordered] 0 [expr {[llength $ordered] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach item $farthest {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set name clkbuf_eco_split_$leaf_splits
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  foreach item $farthest {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$sum_x / [llength $farthest]}] [expr {$sum_y / [llength $farthest]}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s over %.3f ns at %.3f ns, %d of its %d registers on %s" [$net getName] $eco_leaf_limit \
    $worst [llength $farthest] [llength $registers] $name]
  incr leaf_splits
}
puts "eco: $leaf_splits clock leaves split"

# A net whose loads are all early sinks gets one more clkbuf_16 stage for all of them. An early sink on a net that
# also drives other sinks or buffers gets a clkbuf_16 of its own. Each stage adds about 0.25 ns at ss.
set early_nets [dict create]
foreach item $early_sinks {
  set iterm [lindex $item 2]
  dict lappend early_nets [[$iterm getNet] getName] $iterm
}
set pads 0
dict for {net_name iterms} $early_nets {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]] &&
        ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set groups [expr {[llength $loads] == [llength $iterms] ? [list $iterms] : [lmap iterm $iterms {list $iterm}]}]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name clkbuf_eco_pad_$pads
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s on %s for %d of its %d clock loads" $name $net_name [llength $group] [llength $loads]]
    incr pads
  }
}
puts "eco: $pads clock pads for early sinks"

# drivers of nets over the slew limit, upsized in their own family
# Diodes added after the slew repair of global routing, or a long wire to an output port, can leave a net near the
# limit. Their drivers go up in size in their family. A driver that cannot double, such as the buf_12 on a 1 mm
# wire to an edge buffer (0.754 ns at sign-off after the first round), gets a buf_8 halfway to its loads.
set upsized 0
set repeaters 0
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set worst [net_worst_slew $net]
  if {$worst < $eco_slew_limit} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
    continue
  }
  set larger ""
  foreach candidate {2 4 6 8 12 16} {
    if {$candidate >= 2 * $size && [get_lib_cells -quiet */${family}_$candidate] ne ""} {
      set larger ${family}_$candidate
      break
    }
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$larger ne ""} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
    puts [format "eco: %s %s to %s for %.3f ns on %d loads" [$inst getName] $master $larger $worst $loads]
    incr upsized
    continue
  }

  # repeater at the midpoint between the driver and the centre of the loads
  # A net of more than 40 loads gets a repeater for each group of up to 40 neighbouring loads, at the group's
  # centre: one buf_8 on the 167 loads of weight_din[0] left an SRAM input of run AB at 0.988 ns of slew.
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
  }
  set groups [expr {int(ceil([llength $sinks] / 40.0))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set ordered [lsort -integer -index 0 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$groups == 1} {
      set box [$inst getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2 + $x) / 2}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 + $y) / 2}]
    }
    set name eco_repeater_$repeaters
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $net
    foreach member $members {
      set sink [lindex $member 2]
      $sink disconnect
      $sink connect $output
    }
    [$repeater findITerm X] connect $output
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "eco: %s on %s for %.3f ns on %d of its %d loads, driver %s" $name [$net getName] $worst \
      [llength $members] $loads $master]
    incr repeaters
  }
}
puts "eco: $upsized drivers upsized and $repeaters repeaters inserted for slew"

# shift-mode delays of the functional inputs
# The flow's SDC gives clk_scan delays to the scan ports only, so hold from the functional inputs in shift mode
# rested on margin, and run AB missed it at ff by 0.013 ns (tx_in_data[43] to u_lane1/history_q[19], 17
# endpoints). The shift-mode constraints' delays of the sample inputs are added beside the functional ones before
# the hold repair. With stop_req_* among them, the functional bound from stop_req_core took the added clk_scan
# delay too, the setup repair chased that path, cloned a gate, and the detailed route then aborted in genGuides.
source /opt/signoff/sdc.tcl
set functional_inputs [get_ports {tx_in_* orx_in_*}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 10.0 -add_delay $functional_inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 -add_delay $functional_inputs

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
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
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

eco_route $::env(LOG_DIR)/5_4_eco.log $::env(REPORTS_DIR)/5_eco_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
