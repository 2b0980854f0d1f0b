# clock-pin slew
# A register left on a branch net, or a leaf of 30 registers spread along a row, can see 150 ps of clock slew at
# tt. Registers on a branch net get a leaf buffer of their own at their centre, which also brings them to the
# leaves' latency. A leaf whose worst register is over the limit is split in two along its longer side, the
# second half driven by a copy of the leaf buffer from the same branch net. The limit of 0.22 ns holds the
# slowest corner that is loaded, with margin for the 150 ps that sign-off allows at tt.
proc clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact {CLK clk0 clk1} [[$iterm getMTerm] getName]] >= 0 && ![string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && [string is double $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

if {![info exists ::clock_slew_limit]} {
  set ::clock_slew_limit 0.22
}
set slew_limit $::clock_slew_limit
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set split 0
if {![info exists ::clock_split_prefix]} {
  set ::clock_split_prefix clkbuf_split
}
if {![info exists ::clock_split_branches]} {
  set ::clock_split_branches 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] ||
      [[$driver getInst] getPlacementStatus] ne "PLACED"} {
    continue
  }
  set registers [clock_pins $net]
  if {[llength $registers] == 0 || [worst_slew $registers] <= $slew_limit} {
    continue
  }
  set branches 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match *clkbuf* $master]} {
      incr branches
    }
  }
  if {($branches == 0 && [llength $registers] < 2) || ($branches > 0 && !$::clock_split_branches)} {
    continue
  }
  # macro clock pins stand hundreds of microns apart, so each gets a buffer of its own beside the pin
  set macros {}
  foreach iterm $registers {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    }
  }
  if {$branches > 0 && [llength $macros] > 1 && [llength $macros] == [llength $registers]} {
    foreach iterm $macros {
      set name ${::clock_split_prefix}_$split
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm X] connect $output
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "clock balance: %s over %.3f ns, macro pin %s/%s on %s" [$net getName] $slew_limit \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name]
      incr split
    }
    continue
  }
  set name ${::clock_split_prefix}_$split
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {$branches > 0} {
    [$buffer findITerm A] connect $net
    set moved $registers
  } else {
    set parent [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] connect $parent
    set ordered {}
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      lappend ordered [list [$box xMin] [$box yMin] $iterm]
    }
    set xs [lmap item $ordered {lindex $item 0}]
    set ys [lmap item $ordered {lindex $item 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set ordered [lsort -integer -index $axis $ordered]
    set half [expr {[llength $ordered] / 2}]
    set kept [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 2}]
    set moved [lmap item [lrange $ordered $half end] {lindex $item 2}]
    lassign [centre $kept] x y
    [$driver getInst] setLocation $x $y
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm X] connect $output
  lassign [centre $moved] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock balance: %s over %.3f ns, %d of its %d registers on %s" [$net getName] $slew_limit \
    [llength $moved] [llength $registers] $name]
  incr split
}
puts "clock balance: $split clock nets split for slew"
