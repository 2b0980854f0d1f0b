# island against gated branch
# The tree builder pads each control island with a chain of delay buffers to match the gated tree, and overshoots
# by up to 0.8 ns at ss. Buffers are taken off the end of each chain until the island's mean arrival is within one
# buffer of the gated registers' mean.
set block [ord::get_db_block]

proc branch_sinks {net} {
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
      lappend sinks [list gate $inst]
    } elseif {[string match *clkbuf* $master]} {
      lappend sinks {*}[branch_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [list sink $iterm]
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

foreach domain {core tx orx} {
  set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
  set gate [$block findInst u_${domain}_control/g_gated.u_root_gate/u_cell]

  set gated {}
  foreach item [branch_sinks [[$gate findITerm GCLK] getNet]] {
    lassign $item kind object
    if {$kind eq "sink"} {
      lappend gated $object
    }
  }

  # the delay chain starts at the root and ends where the island's own tree begins
  set chain {}
  set net [[$mux findITerm X] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match delaybuf_* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  if {[llength $chain] == 0} {
    puts "clock balance: $domain has no delay chain"
    continue
  }

  set island {}
  foreach item [branch_sinks $net] {
    lassign $item kind object
    if {$kind eq "sink"} {
      lappend island $object
    }
  }

  set excess [expr {[mean_arrival $island] - [mean_arrival $gated]}]
  set step 0.2
  set count [expr {min([llength $chain], max(0, int(floor($excess / $step))))}]
  puts [format "clock balance: %-4s island %.3f ns after the gated mean, %d of %d delay buffers removed" $domain \
    $excess $count [llength $chain]]
  # remove_buffers strips every buffer when its argument matches nothing, so the chain is cut in the database
  foreach inst [lrange $chain end-[expr {$count - 1}] end] {
    if {$count == 0} {
      break
    }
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
}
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
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] ||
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
