read_db $::env(TXIQ_ODB)

# masters without a signal pin (taps, fillers, decaps) have no model and no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}
puts "left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(TXIQ_NETLIST)
