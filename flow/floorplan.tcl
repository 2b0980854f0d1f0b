set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set edge_inset 70.0
set macro_gap 60.0
set site_width 0.46

# SRAMs with their top edge 0.8 um above a multiple of 6.9 um route without overflow at their pins.
# The weight macro is the exception: its north face carries both data buses of port 0, and with that offset
# global routing overflowed at 73 of those pins. With its top edge on a grid line it routes clean.
set macro_grid 6.9

proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "no macro instance under $name"
}

# face (N S E W) of the unrotated macro that holds most pins of a bus
proc pin_face {master bus} {
  set width [$master getWidth]
  set height [$master getHeight]
  set count [dict create N 0 S 0 E 0 W 0]
  foreach mterm [$master getMTerms] {
    if {![string match "${bus}\\\[*" [$mterm getName]]} continue
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr count $face
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# R0 when the bus already faces the wanted side, MX when it faces the opposite one
proc orient_for {master bus want} {
  set face [pin_face $master $bus]
  if {$face eq $want} {
    return R0
  }
  if {"$face$want" in {NS SN}} {
    return MX
  }
  utl::error FLW 902 "[$master getName] has $bus on face $face, which no mirror turns to $want"
}

# macro rows
set north_row {u_ref_ram0 dout1 S 0.0 u_ref_ram1 dout1 S 0.0 u_state_ram dout0 S 0.8}
set south_row {u_obs_ram0 dout1 N 0.8 u_obs_ram1 dout1 N 0.8 u_weight_ram dout0 N 0.0}

foreach {row side} [list $north_row north $south_row south] {
  set row_width [expr {-$macro_gap}]
  foreach {name bus want offset} $row {
    set master [[find_macro $block $name] getMaster]
    set row_width [expr {$row_width + [$master getWidth] / double($dbu) + $macro_gap}]
  }
  set x [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2}]
  set x [expr {ceil($x / $site_width) * $site_width}]

  foreach {name bus want offset} $row {
    set inst [find_macro $block $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$side eq "north"} {
      set top [expr {floor(($core_uy - $edge_inset - $offset) / $macro_grid) * $macro_grid + $offset}]
    } else {
      set top [expr {ceil(($core_ly + $edge_inset + $height - $offset) / $macro_grid) * $macro_grid + $offset}]
    }
    set orient [orient_for $master $bus $want]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($top - $height) * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set macro_box $name [list $x [expr {$top - $height}] [expr {$x + $width}] $top]
    utl::info FLW 903 "[format {%-13s %-3s at %8.2f %8.2f} $name $orient $x [expr {$top - $height}]]"
    set x [expr {ceil(($x + $width + $macro_gap) / $site_width) * $site_width}]
  }
}

# pins
set die [$block getDieArea]
set ::die_lx [expr {[$die xMin] / double($dbu)}]
set ::die_ly [expr {[$die yMin] / double($dbu)}]
set ::die_ux [expr {[$die xMax] / double($dbu)}]
set ::die_uy [expr {[$die yMax] / double($dbu)}]

proc place_side {side names center pitch} {
  set count [llength $names]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pitch}]
    switch $side {
      west  { place_pin -pin_name $name -layer met3 -location [list $::die_lx $offset] -pin_size {1.2 0.3} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer met3 -location [list $::die_ux $offset] -pin_size {1.2 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer met2 -location [list $offset $::die_ly] -pin_size {0.28 1.2} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer met2 -location [list $offset $::die_uy] -pin_size {0.28 1.2} -force_to_die_boundary }
    }
    incr index
  }
}

proc bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west and east: chain 0 at the top, clk_tx and the valids at the middle of the lane band
set band_center [expr {([lindex [dict get $macro_box u_obs_ram0] 3] + [lindex [dict get $macro_box u_ref_ram0] 1]) / 2}]
set west {}
set east {}
foreach chain {3 2 1 0} {
  if {$chain == 1} {
    lappend west clk_tx tx_in_valid
    lappend east tx_out_valid
  }
  lappend west {*}[lreverse [bus tx_in_data [expr {24 * $chain + 23}] [expr {24 * $chain}]]]
  lappend east {*}[lreverse [bus tx_out_data [expr {24 * $chain + 23}] [expr {24 * $chain}]]]
}
place_side west $west [expr {$band_center + 3.4}] 6.8
place_side east $east $band_center 6.8

# south: the observation writer between the two observation macros, loopback controls in the south-east corner
set orx_center [expr {([lindex [dict get $macro_box u_obs_ram0] 2] + [lindex [dict get $macro_box u_obs_ram1] 0]) / 2}]
set south [concat [bus orx_in_data 23 12] clk_orx orx_in_valid [bus orx_in_data 11 0]]
place_side south $south [expr {$orx_center + 2.3}] 4.6
set corner_center [expr {([lindex [dict get $macro_box u_weight_ram] 2] + $core_ux) / 2}]
place_side south [list lb_select\[1\] lb_select\[0\] lb_phase] $corner_center 4.6

# north: scan pins by chain domain, clk_core over the gap to the core logic, ring and stop controls in the north-east corner
set tx_scan {}
foreach chain {0 1 2 3} {
  lappend tx_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_side north $tx_scan [expr {($core_lx + [lindex [dict get $macro_box u_ref_ram0] 0]) / 2}] 4.6
place_side north {test_mode clk_scan scan_en} [expr {($core_lx + $core_ux) / 2}] 4.6
set core_gap [expr {([lindex [dict get $macro_box u_ref_ram1] 2] + [lindex [dict get $macro_box u_state_ram] 0]) / 2}]
set core_scan {}
foreach chain {4 5 6 7} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_side north [concat [lrange $core_scan 0 3] clk_core [lrange $core_scan 4 end]] $core_gap 4.6
set corner_center [expr {([lindex [dict get $macro_box u_state_ram] 2] + $core_ux) / 2}]
set corner {por_n stop_req_core stop_ack_core stop_req_tx stop_ack_tx stop_req_orx stop_ack_orx}
lappend corner ring_in_data ring_in_frame clk_ring ring_out_data ring_out_frame scan_in\[8\] scan_out\[8\]
place_side north $corner [expr {$corner_center - 11.5}] 4.6

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 904 "pin [$bterm getName] has no place in the floorplan"
  }
}
