set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 920 "macro [$inst getName] was not placed by the floorplan"
  }
  $inst setPlacementStatus LOCKED
}
