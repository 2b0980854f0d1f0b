set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [regexp {__(sdf|sdlclkp)} $name]} continue
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> flop]} {
    utl::error FLW 913 "[$inst getName] ($name) is a register that no chain can take"
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "[$inst getName] ($name) has no scan flip-flop of the same drive"
  }

  # swapMaster needs equal pin lists, so the scan flip-flop replaces the instance under its name
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 912 "$swapped flip-flops swapped to scan flip-flops, SCE on scan_en"
