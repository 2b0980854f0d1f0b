# The grid is fed only at the ends of its met5 straps on the west and east edges, so only those ends are pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set end_length [expr {10 * [$block getDbUnitsPerMicron]}]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      if {[$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} continue
      foreach x [list [$die xMin] [$die xMax]] {
        if {$x != [$wire xMin] && $x != [$wire xMax]} continue
        set pin [odb::dbBPin_create $bterm]
        set lx [expr {$x == [$die xMin] ? $x : $x - $end_length}]
        odb::dbBox_create $pin $met5 $lx [$wire yMin] [expr {$lx + $end_length}] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  utl::info FLW 930 "$net_name is fed at $ends met5 strap ends"
}
