# one ring island flip-flop behind four delay buffers, written to a copy of the database
read_db $::env(TXIQ_ODB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match u_ring_control/* [$inst getName]] && [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set sink_inst [$block findInst [lindex [lsort $names] 0]]
set sink [$sink_inst findITerm CLK]
set net [$sink getNet]
$sink disconnect

set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
lassign [$sink_inst getLocation] x y
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master detour_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$index]
  [$buffer findITerm X] connect $net
}
$sink connect $net

puts "detour before [$sink_inst getName]/CLK"
write_db $::env(TXIQ_BAD_ODB)
