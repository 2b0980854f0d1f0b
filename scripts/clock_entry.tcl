# The result changes connectivity and placement only, for the stage budget of the shift-mode insertion delay. It
# is timed with the placement estimate or a fresh global route (scripts/clock_stages.tcl) and never routed.
read_db $::env(TXIQ_ODB)
set block [ord::get_db_block]
set structure $::env(TXIQ_STRUCTURE)

proc put {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

# single: the clk_scan pin buffer drives the four muxes' clk_scan inputs on one net
if {$structure eq "single"} {
  set net [$block findNet clk_scan_buffered]
  foreach domain {tx core orx ring} {
    set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $net
  }
  [[$block findInst clkbuf_0_clk_scan_buffered] findITerm A] disconnect
# entry: clock pins side by side at the north centre, the muxes of core, tx and orx at their pins, and a clkbuf_16
# after each mux that drives the wire to the root gate
} elseif {$structure eq "entry"} {
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set top [[$block getDieArea] yMax]
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set scan_port [$block findBTerm clk_scan]

  # pins at the north centre, 20 um apart
  place_pin -pin_name clk_scan -layer met2 -location [list [expr {$centre / 1000.0}] [expr {$top / 1000.0}]] \
    -pin_size {0.28 1.2} -force_to_die_boundary
  put [$block findInst clk_scan_pin_buffer] $centre [expr {$top - 14000}]
  foreach domain {orx tx core} offset {-40000 -20000 20000} {
    set x [expr {$centre + $offset}]
    place_pin -pin_name clk_$domain -layer met2 -location [list [expr {$x / 1000.0}] [expr {$top / 1000.0}]] \
      -pin_size {0.28 1.2} -force_to_die_boundary

    # the port drives its mux, the clk_scan port the mux's other input
    set mux [$block findInst u_${domain}_control/u_root_mux/u_cell]
    set pin_buffer [$block findInst clk_${domain}_pin_buffer]
    set buffered [$block findNet clk_${domain}_buffered]
    [$mux findITerm A0] disconnect
    [$mux findITerm A0] connect [[$block findBTerm clk_$domain] getNet]
    [$pin_buffer findITerm A] disconnect
    [$pin_buffer findITerm X] disconnect
    odb::dbInst_destroy $pin_buffer
    odb::dbNet_destroy $buffered
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect [$scan_port getNet]
    put $mux $x [expr {$top - 30000}]

    # entry buffer on the mux output
    set root_net [[$mux findITerm X] getNet]
    set entry [odb::dbInst_create $block $buffer_master clk_${domain}_entry_buffer]
    set entry_net [odb::dbNet_create $block clk_${domain}_entry]
    $entry_net setSigType CLOCK
    [$mux findITerm X] disconnect
    [$mux findITerm X] connect $entry_net
    [$entry findITerm A] connect $entry_net
    [$entry findITerm X] connect $root_net
    put $entry $x [expr {$top - 46000}]
  }
} else {
  error "TXIQ_STRUCTURE is entry or single"
}
write_db $::env(TXIQ_OUT)
