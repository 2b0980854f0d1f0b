set block [ord::get_db_block]
set ::core_box [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# clock sinks below a net, through the unit clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend sinks {*}[clock_sinks $gated]
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc move_to {inst x y} {
  set box $::core_box
  set x [expr {max([$box xMin], min([$box xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$box yMin], min([$box yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# scan clock at its pin
# clk_scan is no clock in the flow's constraints until this step, so placement buffered its port (buf_4) and
# repaired the wire to the four root muxes with more buf_4 cells, which took 1.7 ns at ss. Those buffers are taken
# out; a pin buffer drives the net, and the tree builder builds the trunk to the muxes.
set scan_port [$block findBTerm clk_scan]
set scan_net [$scan_port getNet]
set removed 0
set pending [list $scan_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $scan_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    lappend pending $scan_net
    break
  }
}
puts "clock root: scan clock, $removed placement buffers removed"
set scan_buffer [odb::dbInst_create $block $buffer_master clk_scan_pin_buffer]
set scan_buffered [odb::dbNet_create $block clk_scan_buffered]
$scan_buffered setSigType CLOCK
foreach iterm [$scan_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_buffered
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm X] connect $scan_buffered
set pin_box [lindex [[lindex [$scan_port getBPins] 0] getBoxes] 0]
move_to $scan_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# root muxes
# The mux2_4 took 0.42 to 0.51 ns at ss behind the long pin wire (run M); the mux2_8 has the same function.
set mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]

set roots [list $scan_buffer]
foreach domain {core tx orx ring} {
  set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
  $mux swapMaster $mux_master
  set port [$block findBTerm clk_$domain]
  set port_net [$port getNet]

  # input buffer at the pin
  # The pin then sees one small load, and a strong driver takes the wire to the root.
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $block $buffer_master clk_${domain}_pin_buffer]
  set buffered [odb::dbNet_create $block clk_${domain}_buffered]
  $buffered setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  move_to $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lappend roots $buffer

  # root gate at the centre of its sinks, with the mux beside it
  if {$domain eq "ring"} {
    set sinks [clock_sinks [[$mux findITerm X] getNet]]
    lassign [centre_of $sinks] x y
  } else {
    set gate [$block findInst u_${domain}_control/g_gated.u_root_gate/u_cell]
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    lassign [centre_of $sinks] x y
    move_to $gate $x $y
    lappend roots $gate
    set x [expr {$x - [[$mux getMaster] getWidth] - 460}]
  }
  move_to $mux $x $y
  lappend roots $mux
  puts [format "clock root: %-4s at (%.1f, %.1f) um, centre of %d sinks" $domain [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [llength $sinks]]
}

detailed_placement

# the tree builder moves a mux or gate that is only PLACED
foreach inst $roots {
  $inst setPlacementStatus FIRM
}

# scan clock trunk
# The tree builder balances a clock's net only where the loaded constraints define the clock, so clk_scan is
# defined here for the build. The groups keep the flow from timing scan against functional clocks through a mux.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_tx clk_orx clk_ring}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
