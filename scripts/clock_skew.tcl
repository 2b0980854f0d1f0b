set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set mode $::env(TXIQ_MODE)
set corner $::env(TXIQ_CORNER)
set skew_limit 0.6
set insertion_limit 3.5

# design at one corner, clocks propagated
read_liberty $lib_dir/sky130_fd_sc_hd__${corner}.lib
foreach lib [glob $::env(WORK_HOME)/views/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(TXIQ_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(TXIQ_SPEF) ne ""} {
  read_spef $::env(TXIQ_SPEF)
  set parasitics "extracted, [file tail $::env(TXIQ_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# root of a sink's tree
# The walk goes up through buffers, inverters and clock gates to the root mux of the domain. A sink with a gate on
# the way is in the gated tree, one without is on the island.
set tree_cells {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__inv_*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set roots [dict create]

proc tree_root {pin} {
  global tree_cells roots
  set nets {}
  set gates 0
  set above 0
  set root unknown
  while 1 {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set net_name [get_full_name $net]
    if {[dict exists $roots $net_name]} {
      lassign [dict get $roots $net_name] above root
      break
    }
    lappend nets $net_name $gates
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      if {[llength [get_ports -quiet -of_objects $net]] > 0} {
        set root port
      }
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
      incr gates
      set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    } elseif {[string match sky130_fd_sc_hd__mux2_* $master]} {
      set root [lindex [split [get_full_name $cell] /] 0]
      break
    } else {
      set through 0
      foreach pattern $tree_cells {
        if {[string match $pattern $master]} {
          set through 1
        }
      }
      if {!$through} {
        set root "[get_full_name $cell] ($master)"
        break
      }
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
  }

  # gates above each net on the way, for the sinks that meet the same nets later
  set total [expr {$gates + $above}]
  foreach {net_name below} $nets {
    dict set roots $net_name [list [expr {$total - $below}] $root]
  }
  return [list [expr {$total > 0}] $root]
}

# arrival at every sink
# Latest and earliest are the late and early arrivals of the rising edge, with the derates of the constraints. The
# skew is the spread of one kind of arrival over the sinks, so the derate on the common part of two paths stays out.
set sinks [dict create]
set unclocked {}
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set macro [string match sky130_sram_* [get_property $cell ref_name]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [list [get_full_name $pin] $macro]
    continue
  }
  lassign [tree_root $pin] gated root
  if {$macro} {
    set group macro
  } elseif {$gated} {
    set group gated
  } else {
    set group island
  }
  foreach clock $clocks {
    set name [get_full_name $clock]
    if {$mode eq "shift"} {
      set rows [list "$name all" "$name $group" "$name $root $group"]
    } else {
      set rows [list "$name all" "$name $group"]
    }
    set max_arrival [get_property $pin arrival_max_rise]
    set min_arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $max_arrival] || ![string is double -strict $min_arrival]
        || abs($max_arrival) > 1e6 || abs($min_arrival) > 1e6} {
      lappend unreached [get_full_name $pin]
      continue
    }
    foreach row $rows {
      dict lappend sinks $row [list $max_arrival $min_arrival [get_full_name $pin] $root]
    }
  }
}

# table
set failed 0
set verdicts [dict create]
puts "mode $mode, corner $corner, parasitics: $parasitics, database [file tail $::env(TXIQ_ODB)]"
puts [format "%-9s %-22s %6s %9s %9s %8s" clock sinks count latest earliest skew]
foreach row [lsort [dict keys $sinks]] {
  set late {}
  set early {}
  set roots_seen {}
  foreach sink [dict get $sinks $row] {
    lassign $sink max_arrival min_arrival name root
    lappend late [list $max_arrival $name]
    lappend early [list $min_arrival $name]
    if {[lsearch $roots_seen $root] < 0} {
      lappend roots_seen $root
    }
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  set latest [lindex $late end 0]
  set earliest [lindex $early 0 0]
  set skew [expr {max($latest - [lindex $late 0 0], [lindex $early end 0] - $earliest)}]
  set clock [lindex $row 0]
  puts [format "%-9s %-22s %6d %9.3f %9.3f %8.3f" $clock [lrange $row 1 end] [llength $late] $latest $earliest $skew]

  if {[lindex $row 1] ne "all"} {
    continue
  }
  foreach root $roots_seen {
    if {![regexp {^u_\w+_control$} $root]} {
      puts "FAIL $mode $corner $clock: a sink's tree starts at $root, not at a root mux"
      set failed 1
    }
  }
  dict set verdicts $clock [list $skew $latest [lindex $late end 1] [lindex $early 0 1]]
}

# verdict per domain
foreach unclocked_pin $unclocked {
  lassign $unclocked_pin name macro
  if {$macro} {
    puts "note: $name has no clock in $mode mode"
  } else {
    puts "FAIL $mode $corner: register clock pin $name has no clock"
    set failed 1
  }
}
foreach name $unreached {
  puts "FAIL $mode $corner: the rising clock edge does not reach $name"
  set failed 1
}
if {[dict size $verdicts] == 0} {
  puts "FAIL $mode $corner: no register clock pin has a clock"
  set failed 1
}
dict for {clock figures} $verdicts {
  lassign $figures skew latest latest_pin earliest_pin
  set met [expr {$skew <= $skew_limit && $latest <= $insertion_limit}]
  puts [format "%s %s %s %s: skew %.3f ns (limit %.1f), insertion %.3f ns (limit %.1f)" \
    [expr {$met ? "PASS" : "FAIL"}] $mode $corner $clock $skew $skew_limit $latest $insertion_limit]
  puts "  latest $latest_pin, earliest $earliest_pin"
  if {!$met} {
    set failed 1
  }
}
exit $failed
