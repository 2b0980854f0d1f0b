source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXIQ_ROOT)/flow/eco_route.tcl
load_design 5_4_clock.odb 5_route.sdc
set block [ord::get_db_block]
set round $::env(TXIQ_CLOCK_ROUND)

set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_4_clock_max.spef
puts [format "clock eco: round %d, worst setup %.3f ns" $round [sta::worst_slack -max]]

# targets at ss with the slow-corner extraction and the late derate
# The specification's limits are 3.5 ns of insertion and 0.6 ns of skew in both modes. A round aims the latest
# sink of each domain at the target and keeps the sinks it moves within the window below it. The database is
# accepted when every domain is within the acceptance bounds, which leave room for the ECO round that follows.
set target [dict create func 3.25 shift 3.40]
set accept [dict create func 3.35 shift 3.45]
set ::window 0.5
set skew_accept 0.55

proc pin_arrival {inst pin} {
  set found [get_pins -quiet [$inst getName]/$pin]
  if {[llength $found] != 1} {
    error "clock eco: no timing pin for [$inst getName]/$pin"
  }
  set value [get_property $found arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc is_buffer {master} {
  return [expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__buf_* $master] ||
    [string match sky130_fd_sc_hd__clkdlybuf4s* $master]}]
}

# real loads of a clock net
# Antenna diodes and the tree builder's dummy loads carry no clock on.
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *diode* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# clock sinks with their paths
# A path is the list of hops from the root, each a driver and the load pin that leads on to the sink. The
# functional walk starts at each root mux and passes A0, the shift walk starts at the clk_scan pin buffer and
# passes A1.
proc walk {mode domain net path} {
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  foreach iterm [real_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set hop "$driver_name>[$inst getName]/$pin"
    dict set ::hops $hop [list $driver_name [$inst getName] $pin]
    dict set ::out $driver_name $hop 1
    set below [concat $path [list $hop]]
    set next ""
    if {[string match *sdlclkp* $master] && $pin eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[string match *mux2* $master]} {
      if {($mode eq "func" && $pin eq "A0") || ($mode eq "shift" && $pin eq "A1")} {
        set next [[$inst findITerm X] getNet]
      }
    } elseif {[is_buffer $master] && $pin eq "A"} {
      set next [[$inst findITerm X] getNet]
      dict set ::delay $mode [$inst getName] [expr {[pin_arrival $inst X] - [pin_arrival $inst A]}]
    } elseif {$pin in {CLK clk0 clk1}} {
      set arrival [pin_arrival $inst $pin]
      if {$arrival ne ""} {
        set sink [$inst getName]/$pin
        dict set ::arrival $mode $sink $arrival
        dict set ::domain $mode $sink $domain
        dict set ::path $mode $sink $below
      }
    }
    if {$next ne "" && $next ne "NULL"} {
      walk $mode $domain $next $below
    }
  }
}

set ::hops [dict create]
set ::out [dict create]
set ::delay [dict create func {} shift {}]
set ::arrival [dict create func {} shift {}]
set ::domain [dict create func {} shift {}]
set ::path [dict create func {} shift {}]
set domains {core tx orx ring}
set_case_analysis 0 [get_ports test_mode]
foreach name $domains {
  set mux [$block findInst u_${name}_control/u_root_mux/u_cell]
  walk func $name [[$mux findITerm X] getNet] {}
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set scan_buffer [$block findInst clk_scan_pin_buffer]
walk shift scan [[$scan_buffer findITerm X] getNet] {}
unset_case_analysis [get_ports test_mode]

proc domain_figures {mode name} {
  set values {}
  dict for {sink value} [dict get $::arrival $mode] {
    if {[dict get $::domain $mode $sink] eq $name} {
      lappend values $value
    }
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set within 1
set outside {}
foreach mode {func shift} {
  foreach name [expr {$mode eq "func" ? $domains : "scan"}] {
    lassign [domain_figures $mode $name] count earliest latest
    set ok [expr {$latest <= [dict get $accept $mode] && $latest - $earliest <= $skew_accept}]
    if {!$ok} {
      set within 0
      lappend outside $name
    }
    puts [format "clock eco: round %d, %-5s %-4s %5d sinks, %.3f to %.3f ns, skew %.3f ns%s" $round $mode $name \
      $count $earliest $latest [expr {$latest - $earliest}] [expr {$ok ? "" : ", outside"}]]
  }
}
if {$within || $::env(TXIQ_CLOCK_MEASURE)} {
  puts "clock eco: within the acceptance bounds or measured only, the database passes through unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_clock_next.odb
  exit
}

# sinks below each hop, in both modes
set ::below [dict create]
foreach mode {func shift} {
  dict for {sink hops_above} [dict get $::path $mode] {
    foreach hop $hops_above {
      dict lappend ::below $hop [list $mode $sink]
    }
  }
}

# the lowest arrival that a move may leave in a domain
# A domain keeps its earliest sink if that lies below the window already.
set floor [dict create]
foreach mode {func shift} {
  foreach name [expr {$mode eq "func" ? $domains : "scan"}] {
    lassign [domain_figures $mode $name] count earliest latest
    dict set floor $mode $name [expr {min($earliest, [dict get $target $mode] - $::window)}]
  }
}

# a hop can move when its driver is a tree buffer and its load carries the clock on to a buffer, a clock gate,
# a root mux's scan input or a macro
proc movable {hop} {
  lassign [dict get $::hops $hop] driver load pin
  if {$driver eq "port" || [string match *_pin_buffer $driver]} {
    return 0
  }
  set inst [$::block findInst $driver]
  if {$inst eq "NULL" || ![is_buffer [[$inst getMaster] getName]]} {
    return 0
  }
  set master [[[$::block findInst $load] getMaster] getName]
  if {!(($pin eq "A" && [is_buffer $master]) || ($pin eq "CLK" && [string match *sdlclkp* $master]) ||
      ($pin eq "A1" && [string match *mux2* $master]) || $pin in {clk0 clk1})} {
    return 0
  }

  # A move hands its load to the driver's own driver, whose other branches then slow down, and the prediction does
  # not model that. In run AA a bypass put a buffer 421 um away onto clk_tx's root gate (209 um before), whose
  # output slew at ss was then 0.46 ns, and the latest register of clk_tx went from 3.44 to 3.53 ns where the round
  # had predicted 3.24 ns. No move puts a load farther than 150 um from a root mux or a clock gate.
  set upper [[[$inst findITerm A] getNet] getFirstOutput]
  if {$upper ne "NULL"} {
    set upper_inst [$upper getInst]
    set upper_master [[$upper_inst getMaster] getName]
    if {[string match *sdlclkp* $upper_master] || [string match *mux2* $upper_master]} {
      lassign [$upper_inst getLocation] ux uy
      lassign [[$::block findInst $load] getLocation] lx ly
      if {abs($ux - $lx) + abs($uy - $ly) > 150000} {
        return 0
      }
    }
  }
  return 1
}

proc is_bypass {hop} {
  set driver [lindex [dict get $::hops $hop] 0]
  set count 0
  foreach other [dict keys [dict get $::out $driver]] {
    if {[dict exists $::below $other] && [llength [dict get $::below $other]] > 0} {
      incr count
    }
  }
  return [expr {$count == 1}]
}

# A move must also keep its sinks within the window below the latest sink of their domain after the move, which
# may be one that no move can reach, so that no domain is pulled away from the others. Only the pass's own mode
# is held to the window: the shift-mode pass that follows the functional one rebalances the domains under clk_scan.
proc feasible {hop pass} {
  set driver [lindex [dict get $::hops $hop] 0]
  set after [dict create]
  set moved [dict create]
  foreach item [dict get $::below $hop] {
    lassign $item mode sink
    set value [expr {[dict get $::arrival $mode $sink] - [dict get $::delay $mode $driver]}]
    set domain [dict get $::domain $mode $sink]
    if {$value < [dict get $::floor $mode $domain]} {
      return 0
    }
    dict set moved $mode $sink 1
    if {![dict exists $after $mode $domain]} {
      dict set after $mode $domain [list $value $value]
    }
    lassign [dict get $after $mode $domain] low high
    dict set after $mode $domain [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
  }
  dict for {mode domains} $after {
    if {$mode ne $pass} {
      continue
    }
    dict for {domain range} $domains {
      lassign $range low latest
      dict for {sink value} [dict get $::arrival $mode] {
        if {$value > $latest && [dict get $::domain $mode $sink] eq $domain && ![dict exists $moved $mode $sink]} {
          set latest $value
        }
      }
      if {$low < $latest - $::window} {
        return 0
      }
    }
  }
  return 1
}

# a move takes the load of the hop onto its driver's input net
# Every sink below gains the driver's delay in each mode, and its path joins the hop before.
proc predict {hop} {
  lassign [dict get $::hops $hop] driver load pin
  set groups [dict create]
  foreach item [dict get $::below $hop] {
    lassign $item mode sink
    set path [dict get $::path $mode $sink]
    set index [lsearch -exact $path $hop]
    set previous [lindex $path [expr {$index - 1}]]
    set upper [lindex [dict get $::hops $previous] 0]
    set new "$upper>$load/$pin"
    dict set ::hops $new [list $upper $load $pin]
    dict set ::out $upper $new 1
    dict set groups $previous $item 1
    dict lappend ::below $new $item
    dict set ::path $mode $sink [lreplace $path [expr {$index - 1}] $index $new]
    dict set ::arrival $mode $sink [expr {[dict get $::arrival $mode $sink] - [dict get $::delay $mode $driver]}]
  }
  dict for {previous moved} $groups {
    set others {}
    foreach other [dict get $::below $previous] {
      if {![dict exists $moved $other]} {
        lappend others $other
      }
    }
    dict set ::below $previous $others
  }
  dict set ::below $hop {}
}

# candidate keys compare element by element, the smaller first
proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return -1
    } elseif {$x > $y} {
      return 1
    }
  }
  return 0
}

# moves, latest sink first
# Only domains outside the acceptance bounds move: on run S's database a second round that took a domain already
# within them from 3.29 to the 3.25 ns target left it at 3.39 ns, because each move hands load to its driver.
# A sink that no move can bring down is passed over for the next one, whose move may make room for it.
# A bypass of a buffer that feeds only this branch comes before moving one load up, and a move that brings the sink
# under the target before a larger one. Shift-mode moves take only the clk_scan trunk and the padding, which
# leaves the functional latency as it is. Leaf hoists for shift mode alone were tried on run S's database and
# took dozens of register subtrees for 0.05 ns each.
set moves {}
foreach mode {func shift} {
  foreach name [expr {$mode eq "func" ? $domains : "scan"}] {
    if {[lsearch -exact $outside $name] < 0} {
      continue
    }
    set stuck [dict create]
    for {set step 0} {$step < 100 && [dict size $stuck] < 25} {incr step} {
      set latest ""
      dict for {sink value} [dict get $::arrival $mode] {
        if {[dict get $::domain $mode $sink] eq $name && ![dict exists $stuck $sink] &&
            ($latest eq "" || $value > [dict get $::arrival $mode $latest])} {
          set latest $sink
        }
      }
      if {$latest eq "" || [dict get $::arrival $mode $latest] <= [dict get $target $mode]} {
        break
      }
      set excess [expr {[dict get $::arrival $mode $latest] - [dict get $target $mode]}]
      set best ""
      set best_key ""
      foreach hop [dict get $::path $mode $latest] {
        if {![movable $hop] || ![feasible $hop $mode]} {
          continue
        }
        set gain [dict get $::delay $mode [lindex [dict get $::hops $hop] 0]]
        set trunk [expr {$mode eq "shift" && [lsearch -exact -index 0 [dict get $::below $hop] func] < 0}]
        if {$mode eq "shift" && !$trunk} {
          continue
        }
        set enough [expr {$gain >= $excess}]
        set key [list [expr {![is_bypass $hop]}] [expr {!$enough}] \
          [expr {$enough ? $gain : -$gain}]]
        if {$best eq "" || [compare_keys $key $best_key] < 0} {
          set best $hop
          set best_key $key
        }
      }
      if {$best eq ""} {
        puts [format "clock eco: %s %s, no move for %s at %.3f ns" $mode $name $latest [dict get $::arrival $mode $latest]]
        dict set stuck $latest 1
        continue
      }
      set stuck [dict create]
      set driver [lindex [dict get $::hops $best] 0]
      puts [format "clock eco: %s %s, %s at %.3f ns, %s %s (%.3f ns, %d sinks)" $mode $name $latest \
        [dict get $::arrival $mode $latest] [expr {[is_bypass $best] ? "bypass" : "move up"}] $best \
        [dict get $::delay $mode $driver] [llength [dict get $::below $best]]]
      lappend moves [dict get $::hops $best]
      predict $best
    }
  }
}


foreach mode {func shift} {
  foreach name [expr {$mode eq "func" ? $domains : "scan"}] {
    lassign [domain_figures $mode $name] count earliest latest
    puts [format "clock eco: round %d, predicted %-5s %-4s %.3f to %.3f ns, skew %.3f ns" $round $mode $name \
      $earliest $latest [expr {$latest - $earliest}]]
  }
}
if {[llength $moves] == 0} {
  puts "clock eco: no move is left, the database passes through unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_clock_next.odb
  exit
}

# the moves on the routed database
# The global router takes a net up for rerouting when its pins change inside the incremental session.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched [dict create]
set drivers {}
foreach move $moves {
  lassign $move driver load pin
  set buffer [$block findInst $driver]
  set iterm [[$block findInst $load] findITerm $pin]
  set from [$iterm getNet]
  set to [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $to
  dict set touched [$from getName] 1
  dict set touched [$to getName] 1
  lappend drivers $driver
}

# buffers left without a load go, with the dummy loads on their outputs
# A removed padding cell can leave the buffer before it without a load, so the search repeats. The antenna
# diodes on a removed net join the net before it: the antenna repair numbers its new diodes by their count, and
# after diodes were removed it made one under a name in use and stopped with signal 11.
set removed 0
for {set again 1} {$again} {} {
  set again 0
  foreach name [lsort -unique $drivers] {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL" || [llength [real_loads [[$buffer findITerm X] getNet]]] > 0} {
      continue
    }
    set output [[$buffer findITerm X] getNet]
    dict set touched [[[$buffer findITerm A] getNet] getName] 1
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$output getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $buffer} {
        continue
      }
      if {[string match *diode* [[$inst getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $input
      } else {
        odb::dbInst_destroy $inst
      }
    }
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
    odb::dbInst_destroy $buffer
    incr removed
    set again 1
  }
}
# The tree's double spacing is taken off the rerouted nets, which are longer than the tree built them.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setNonDefaultRule NULL
}
puts "clock eco: round $round, [llength $moves] moves, $removed buffers removed, [dict size $touched] nets rerouted"

# the detailed placer reads the rows again, every cell locked, before the fillers go back
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# antennas are left to the session after the ECO round
eco_route $::env(LOG_DIR)/5_4_clock_$round.log $::env(REPORTS_DIR)/5_clock_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_4_clock_next.odb
