# buffers at the SRAM input pins
# A macro input gives the antenna rule a gate area of 0.06 um2 only, so a long met4 run into it took up to 74 diodes
# in the antenna repair (run M: the state SRAM's address bits), whose load then broke the slew limit. Every SRAM input
# whose driver stands over 100 um from the pin gets a buf_8 just outside the halo. The long wire then ends on the
# buffer's 0.74 um2 gate, and the pin's own wire is a few microns long.
set block [ord::get_db_block]
set pin_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set pin_buffer_gap [expr {($::env(TXIQ_MACRO_HALO) + 4) * 1000}]
set pin_buffer_count 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # The clock pins keep the branch that the tree step balanced. A clkbuf_8 at each far SRAM clock pin took the
    # 121 diodes off one clk_core branch but brought u_ref_ram1 clk1 0.39 ns later (run R, 4.109 ns at ss).
    if {[[$iterm getMTerm] getName] in {clk0 clk1}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= 100000} {
      continue
    }

    # the side of the macro that the pin is on
    set distances [list [expr {$pin_y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $pin_y}] \
      [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $pin_x}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set x $pin_x
    set y $pin_y
    switch $side {
      0 { set y [expr {[$macro_box yMin] - $pin_buffer_gap - [$pin_buffer_master getHeight]}] }
      1 { set y [expr {[$macro_box yMax] + $pin_buffer_gap}] }
      2 { set x [expr {[$macro_box xMin] - $pin_buffer_gap - [$pin_buffer_master getWidth]}] }
      3 { set x [expr {[$macro_box xMax] + $pin_buffer_gap}] }
    }

    set name [$inst getName]_pin_buffer_$pin_buffer_count
    set buffer [odb::dbInst_create $block $pin_buffer_master [string map {/ _} $name]]
    set output [odb::dbNet_create $block [string map {/ _} $name]_net]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr pin_buffer_count
  }
}
puts "macro pins: $pin_buffer_count SRAM inputs buffered at the pin"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
