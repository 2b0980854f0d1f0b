# Delay of each stage of the clock distribution, for the latest register clock pin of each clock and for the
# latest macro clock pin, at one corner and mode: pin, cell and wire delays from the port to the sink, with the
# distance between the stage's driver and its load. The figures are the late rising arrivals with the
# constraints' derates, as in scripts/clock_skew.tcl. It reports only; it decides nothing. TXIQ_SPEF names
# extracted parasitics, or is global_route for a fresh global route, or is empty for the placement estimate.
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set mode $::env(TXIQ_MODE)
set corner $::env(TXIQ_CORNER)

read_liberty $lib_dir/sky130_fd_sc_hd__${corner}.lib
foreach lib [glob $::env(WORK_HOME)/views/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(TXIQ_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(TXIQ_SPEF) eq "global_route"} {
  # a fresh global route with the flow's layers and adjustments, after the database's own wires are taken off
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal met1-met4
  set_routing_layers -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.35
  set_global_routing_layer_adjustment met4 0.1
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} elseif {$::env(TXIQ_SPEF) ne ""} {
  read_spef $::env(TXIQ_SPEF)
  set parasitics "extracted, [file tail $::env(TXIQ_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]

proc arrival {pin} {
  if {[catch {get_property $pin arrival_max_rise} value]} {
    return 0.0
  }
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc location {pin} {
  set name [get_full_name $pin]
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      return {0 0}
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# the path from the port to a sink: pairs of driver pin and load pin
proc clock_path {pin} {
  set stages {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] > 0} {
        set stages [linsert $stages 0 [list $port $pin]]
      }
      break
    }
    set stages [linsert $stages 0 [list $driver $pin]]
    set cell [get_cells -of_objects $driver]
    if {[string match *sdlclkp* [get_property $cell ref_name]]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    } elseif {[string match *mux2* [get_property $cell ref_name]]} {
      set from A0
      if {$::mode eq "shift"} {
        set from A1
      }
      set pin [get_pins -of_objects $cell -filter "lib_pin_name==$from"]
    } else {
      set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    }
  }
  return $stages
}

proc report_path {title sink} {
  puts "\n$title: [get_full_name $sink]"
  puts [format "  %-58s %-26s %7s %7s %7s %8s" driver cell cell_ns wire_ns arrival dist_um]
  set previous 0.0
  foreach stage [clock_path $sink] {
    lassign $stage driver load
    set out [arrival $driver]
    set in [arrival $load]
    if {[get_ports -quiet [get_full_name $driver]] ne ""} {
      set cell port
      set cell_delay $out
    } else {
      set cell [get_property [get_cells -of_objects $driver] ref_name]
      set cell_delay [expr {$out - $previous}]
    }
    lassign [location $driver] x0 y0
    lassign [location $load] x1 y1
    puts [format "  %-58s %-26s %7.3f %7.3f %7.3f %8.0f" [get_full_name $driver] [string map {sky130_fd_sc_hd__ ""} $cell] \
      $cell_delay [expr {$in - $out}] $in [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set previous $in
  }
}

puts "clock stages: mode $mode, corner $corner, parasitics: $parasitics, database [file tail $::env(TXIQ_ODB)]"
set latest [dict create]
set latest_macro [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [arrival $pin]
  if {$value eq ""} {
    continue
  }
  set macro [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    if {$macro} {
      if {![dict exists $latest_macro $name] || $value > [lindex [dict get $latest_macro $name] 0]} {
        dict set latest_macro $name [list $value $pin]
      }
    } elseif {![dict exists $latest $name] || $value > [lindex [dict get $latest $name] 0]} {
      dict set latest $name [list $value $pin]
    }
  }
}
# registers behind the root gate, apart from the island
set latest_gated [dict create]
set earliest_gated [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [arrival $pin]
  if {$value eq "" || [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set gated 0
  foreach stage [clock_path $pin] {
    if {[string match *u_root_gate* [get_full_name [lindex $stage 0]]]} {
      set gated 1
    }
  }
  if {!$gated} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    if {![dict exists $latest_gated $name] || $value > [lindex [dict get $latest_gated $name] 0]} {
      dict set latest_gated $name [list $value $pin]
    }
    if {![dict exists $earliest_gated $name] || $value < [lindex [dict get $earliest_gated $name] 0]} {
      dict set earliest_gated $name [list $value $pin]
    }
  }
}

foreach name [lsort [dict keys $latest]] {
  report_path "$name latest register" [lindex [dict get $latest $name] 1]
  foreach {title table} [list "latest gated register" $latest_gated "earliest gated register" $earliest_gated] {
    if {[dict exists $table $name]} {
      report_path "$name $title" [lindex [dict get $table $name] 1]
    }
  }
  if {[dict exists $latest_macro $name]} {
    report_path "$name latest macro" [lindex [dict get $latest_macro $name] 1]
  }
}
