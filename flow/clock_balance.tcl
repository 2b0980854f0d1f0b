set block [ord::get_db_block]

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

proc pin_arrival {inst pin} {
  set value [get_property [get_pins -quiet [$inst getName]/$pin] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return 0.0
  }
  return $value
}

proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the functional tree alone
set_case_analysis 0 [get_ports test_mode]

# root gate on the mux output
# The tree builder puts two buffers between each root mux and its gate, which serve the island's branch and cost
# the gated tree 0.47 ns at ss (run M). The gate goes back onto the mux output and the buffers keep the island.
foreach domain {core tx orx} {
  set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
  set gate [$block findInst u_${domain}_control/g_gated.u_root_gate/u_cell]
  set root_net [[$mux findITerm X] getNet]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set passed {}
  while {[$net getName] ne [$root_net getName]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    lappend passed [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[$net getName] ne [$root_net getName]} {
    puts "clock balance: $domain gate is not below its mux through tree buffers, left as it is"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $root_net
  set emptied 0
  foreach inst $passed {
    if {[llength [[[$inst findITerm X] getNet] getITerms]] == 1} {
      odb::dbNet_destroy [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      incr emptied
    }
  }
  puts "clock balance: $domain gate moved onto the mux output past [llength $passed] buffers, $emptied removed"
}
estimate_parasitics -placement

# units' gates near the top of the tree
# The tree builder hangs a unit's gate among the macro leaves (run N: the estimator's FIFO gate two levels below
# the root gate), so its registers set the domain's target and every other branch was padded by 0.3 ns to them.
# Each unit's gate takes its clock from the first buffer below its root gate.
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]] || [string match *u_root_gate* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set passed {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend passed [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $passed] < 2} {
    continue
  }
  set top [[[lindex $passed end] findITerm X] getNet]
  $clock_pin disconnect
  $clock_pin connect $top
  foreach buffer [lrange $passed 0 end-1] {
    if {[llength [[[$buffer findITerm X] getNet] getITerms]] == 1} {
      odb::dbNet_destroy [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
    }
  }
  puts "clock balance: [$inst getName] takes its clock from [$top getName], [expr {[llength $passed] - 1}] buffers passed"
}
estimate_parasitics -placement

# loads of the root gates beside them
# A root gate is an sdlclkp_4, much weaker than the clkbuf_16 cells that it drives. In run AA clk_tx's root gate
# drove its two loads 144 and 209 um away and took 0.65 ns at ss with an output slew of 0.46 ns, and the register
# tree's first buffer took 0.69 ns behind that slew. Each buffer on a root gate's output is placed beside the gate,
# so that the buffers drive the wires.
foreach domain {core tx orx} {
  set gate [$block findInst u_${domain}_control/g_gated.u_root_gate/u_cell]
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth] + 460}]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *clkbuf* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock balance: %s moved %.0f um to the %s root gate" [$inst getName] \
      [expr {(abs($old_x - $x) + abs($old_y - $y)) / 1000.0}] $domain]
    set x [expr {$x + [[$inst getMaster] getWidth] + 460}]
  }
}
estimate_parasitics -placement

# leaf buffers beside their registers
# Where macros stand between a branch point and its registers, the tree builder leaves the leaf buffer at the
# branch point and the leaf net runs 700 um to its registers (run L: 268 ps of clock slew at tt on the ORX input
# registers). Each leaf buffer that stands over 150 um from the centre of its registers is moved to that centre;
# the placement step after this one legalizes it.
set pulled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf_name [lindex [split [[$driver getInst] getName] /] end]
  if {!([string match clkbuf_* $leaf_name] || [string match delaybuf_* $leaf_name]) ||
      [[$driver getInst] getPlacementStatus] ne "PLACED"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact {CLK clk0 clk1} [[$iterm getMTerm] getName]] < 0 || [string match *dlclkp* [[$inst getMaster] getName]]} {
      set leaf 0
      break
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || [llength $xs] == 0} {
    continue
  }
  set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
  set buffer [$driver getInst]
  lassign [$buffer getLocation] bx by
  if {abs($bx - $x) + abs($by - $y) > 150000} {
    puts [format "clock balance: %s moved %.0f um to its %d registers" [$buffer getName] \
      [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}] [llength $xs]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr pulled
  }
}
puts "clock balance: $pulled leaf buffers moved"
estimate_parasitics -placement

source $::env(TXIQ_ROOT)/flow/clock_slew.tcl
estimate_parasitics -placement

# delay chains
# The tree builder balances the island, the macros and the gated subtrees with chains of delay buffers, and
# overshoots at ss (run M: the island of clk_core behind 12 of them, 4.58 ns). The root buffer of each register
# tree, which only repeats the gate's output, counts as one of them. Every sink's natural arrival is its arrival
# less the delay buffers on its path. The target of a domain is the latest mean natural arrival over the
# groups of sinks that share their delay buffers. Each chain, from the root down, loses the buffers that bring the
# earliest group below it to no more than 0.05 ns over that target. Rounded to the nearest, clk_core's register
# tree kept a delay buffer of 0.32 ns in run AA and ended 0.11 ns over the target, above the insertion limit. A
# chain on a root gate keeps its first buffer where the chain's loads lie over 150 um from the gate, since the gate
# would otherwise drive that wire and slow every branch below it (0.49 ns on clk_orx's registers in a trial).
proc tree_sinks {net path} {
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
    set pin [[$iterm getMTerm] getName]
    if {[string match *sdlclkp* $master]} {
      if {$pin eq "CLK"} {
        lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet] $path]
      }
    } elseif {[string match *clkbuf* $master] || [string match *clkdlybuf* $master] || [string match *__buf_* $master]} {
      set below $path
      set leaf_name [lindex [split [$inst getName] /] end]
      if {[string match delaybuf_* $leaf_name] || [string match clkbuf_regs_* $leaf_name]} {
        lappend below $inst
      }
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet] $below]
    } elseif {$pin in {CLK clk0 clk1}} {
      lappend sinks [list $iterm $path]
    }
  }
  return $sinks
}

proc buffer_delay {inst} {
  return [expr {[pin_arrival $inst X] - [pin_arrival $inst A]}]
}

proc natural_groups {sinks skip} {
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink iterm path
    set arrival [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    set below {}
    foreach inst $path {
      if {[lsearch -exact $skip [$inst getName]] < 0} {
        set arrival [expr {$arrival - [buffer_delay $inst]}]
        lappend below [$inst getName]
      }
    }
    dict lappend groups $below $arrival
  }
  set means {}
  dict for {key values} $groups {
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

foreach domain {core tx orx ring} {
  set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
  set root_net [[$mux findITerm X] getNet]
  set sinks [tree_sinks $root_net {}]
  set target [tcl::mathfunc::max {*}[natural_groups $sinks {}]]

  # chains in the order of their first buffer's arrival
  set chains [dict create]
  foreach sink $sinks {
    set path [lindex $sink 1]
    set chain {}
    foreach inst $path {
      set input [[$inst findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {[llength $chain] > 0 && $driver ne "NULL" && [[$driver getInst] getName] eq [lindex $chain end]} {
        lappend chain [$inst getName]
      } else {
        if {[llength $chain] > 0} {
          dict set chains [lindex $chain 0] $chain
        }
        set chain [list [$inst getName]]
      }
    }
    if {[llength $chain] > 0} {
      dict set chains [lindex $chain 0] $chain
    }
  }
  set order {}
  dict for {first chain} $chains {
    lappend order [list [pin_arrival [$block findInst $first] A] $chain]
  }

  set total 0
  foreach item [lsort -real -index 0 $order] {
    set chain [lindex $item 1]
    set insts [lmap name $chain {$block findInst $name}]
    if {[lsearch -exact $insts NULL] >= 0} {
      continue
    }
    set below {}
    foreach sink [tree_sinks $root_net {}] {
      if {[lsearch -exact [lmap inst [lindex $sink 1] {$inst getName}] [lindex $chain 0]] >= 0} {
        lappend below $sink
      }
    }
    if {[llength $below] == 0} {
      continue
    }
    set excess [expr {[tcl::mathfunc::min {*}[natural_groups $below $chain]] - $target}]
    set step [expr {([pin_arrival [lindex $insts end] X] - [pin_arrival [lindex $insts 0] A]) / [llength $insts]}]
    set most [llength $insts]
    set upper [[[[lindex $insts 0] findITerm A] getNet] getFirstOutput]
    if {$upper ne "NULL" && [string match *sdlclkp* [[[$upper getInst] getMaster] getName]]} {
      lassign [[$upper getInst] getLocation] gate_x gate_y
      foreach iterm [[[[lindex $insts end] findITerm X] getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {[$iterm isInputSignal] && abs($load_x - $gate_x) + abs($load_y - $gate_y) > 150000} {
          set most [expr {[llength $insts] - 1}]
        }
      }
    }
    set count [expr {$step > 0 ? min($most, max(0, int(ceil(($excess - 0.05) / $step)))) : 0}]
    foreach inst [lrange $insts end-[expr {$count - 1}] end] {
      if {$count > 0} {
        bypass $inst
      }
    }
    if {$count > 0} {
      estimate_parasitics -placement
    }
    incr total $count
    puts [format "clock balance: %-4s chain %s of %d, %.3f ns over the target %.3f ns, %d removed" $domain \
      [lindex $chain 0] [llength $chain] $excess $target $count]
  }
  puts [format "clock balance: %-4s target %.3f ns, mean %.3f ns, %d delay buffers removed" $domain $target \
    [mean_arrival [lmap sink [tree_sinks $root_net {}] {lindex $sink 0}]] $total]
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement


# common latency in shift mode
# clk_scan reaches every register through the four root muxes, and the domains' trees below them differ by up to
# 3 ns at ss, so the scan ports' registers would be spread that far. Each domain but the slowest gets delay cells on
# its mux's clk_scan input, which leaves the functional latency as it is.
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

proc shift_mean {block domain} {
  set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
  return [mean_arrival [clock_sinks [[$mux findITerm X] getNet]]]
}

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
    estimate_parasitics -placement
  }
  puts [format "clock balance: %-4s shift-mode mean %.3f ns against %.3f ns, %d delay cells on clk_scan" $domain \
    [shift_mean $block $domain] $target $added]
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

