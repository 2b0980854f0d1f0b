set views $::env(TXIQ_VIEWS)
set lef_file [expr {[info exists ::env(TXIQ_LEF)] ? $::env(TXIQ_LEF) : "$views/txiq.lef"}]
set chain_file [expr {[info exists ::env(TXIQ_CHAINS)] ? $::env(TXIQ_CHAINS) : "$views/txiq_scan_chains.txt"}]
set corners $::env(TXIQ_CORNERS)
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# side of the outline that a shape touches
proc side {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline left bottom right top
  set sides {}
  if {$x0 <= $left} {
    lappend sides W
  }
  if {$x1 >= $right} {
    lappend sides E
  }
  if {$y0 <= $bottom} {
    lappend sides S
  }
  if {$y1 >= $top} {
    lappend sides N
  }
  return [expr {[llength $sides] ? [join $sides ""] : "inside"}]
}

proc placement {shapes} {
  return [lsort -unique [lmap shape $shapes {lrange $shape 0 1}]]
}

# block terminals of the database
read_db $::env(TXIQ_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set origin [list [$die xMin] [$die yMin]]
set outline [list 0 0 [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
set terminals [dict create]
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [expr {[$box xMin] - [lindex $origin 0]}] [expr {[$box yMin] - [lindex $origin 1]}] \
        [expr {[$box xMax] - [lindex $origin 0]}] [expr {[$box yMax] - [lindex $origin 1]}]]
      lappend shapes [list [[$box getTechLayer] getName] [side $rect $outline] {*}$rect]
    }
  }
  dict set terminals $name direction [string tolower [$bterm getIoType]]
  dict set terminals $name shapes [lsort $shapes]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
  }
}
set signals [lsort [lmap name [dict keys $terminals] {expr {$name in $supplies ? [continue] : $name}}]]
set supplies [lsort $supplies]

set groups [dict create]
foreach name $signals {
  foreach placed [placement [dict get $terminals $name shapes]] {
    dict incr groups $placed
  }
}
puts "database: [llength $signals] signal and [llength $supplies] supply terminals"
foreach placed [lsort [dict keys $groups]] {
  puts "  [join $placed { }]: [dict get $groups $placed] signal pins"
}
foreach name $supplies {
  puts "  $name: [llength [dict get $terminals $name shapes]] shapes, [join [placement [dict get $terminals $name shapes]] {, }]"
}

# LEF abstract
set pins [dict create]
set size {}
set pin ""
set layer ""
set in_obstruction 0
foreach line [split [read_text $lef_file] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list 0 0 [expr {round([lindex $words 1] * $units)}] [expr {round([lindex $words 3] * $units)}]]
    }
    PIN {
      set pin [lindex $words 1]
      dict set pins $pin shapes {}
      dict set pins $pin direction ""
    }
    DIRECTION {
      dict set pins $pin direction [string tolower [lindex $words 1]]
    }
    OBS {
      set in_obstruction 1
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {!$in_obstruction && $pin ne ""} {
        set rect [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
        set shapes [dict get $pins $pin shapes]
        dict set pins $pin shapes [lappend shapes [list $layer [side $rect $outline] {*}$rect]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      } elseif {$in_obstruction && [llength $words] == 1} {
        set in_obstruction 0
      }
    }
  }
}

set lef_failed $failed
if {$size ne $outline} {
  fail "lef: size [lrange $size 2 3] against the die's [lrange $outline 2 3] (database units)"
}
foreach name [lsort [dict keys $terminals]] {
  if {![dict exists $pins $name]} {
    fail "lef: $name is missing"
    continue
  }
  set expected [dict get $terminals $name]
  set found [dict get $pins $name]
  if {[dict get $found direction] ne [dict get $expected direction]} {
    fail "lef: $name is [dict get $found direction], database [dict get $expected direction]"
  }
  set lef_placement [placement [dict get $found shapes]]
  set database_placement [placement [dict get $expected shapes]]
  if {$lef_placement ne $database_placement} {
    fail "lef: $name on [join $lef_placement {, }], database [join $database_placement {, }]"
  } elseif {[lsort [dict get $found shapes]] ne [dict get $expected shapes]} {
    fail "lef: $name has [llength [dict get $found shapes]] shapes unlike the database's [llength [dict get $expected shapes]]"
  }
}
foreach name [lsort [dict keys $pins]] {
  if {![dict exists $terminals $name]} {
    fail "lef: $name is not a terminal of the database"
  }
}
if {$failed == $lef_failed} {
  puts "PASS lef: [dict size $pins] pins with the names, directions, layers, sides and shapes of the database"
}

# Liberty models, slowest corner first
# write_timing_model writes one statement or group per line, which the reader below relies on.
proc read_model {path} {
  set model [dict create pins {} supplies {} arcs {}]
  set stack {}
  set bus_direction ""
  set pin ""
  foreach line [split [read_text $path] \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack $group
      switch -- $group {
        bus {
          set bus_direction ""
        }
        pin {
          set pin $argument
          dict set model pins $pin direction $bus_direction
          dict set model pins $pin clock 0
        }
        pg_pin {
          dict lappend model supplies $argument
        }
        timing {
          set arc [dict create pin $pin related "" type "" tables {}]
        }
        cell_rise - cell_fall {
          set table $group
          set index {}
        }
      }
      continue
    }
    if {$line eq "\}"} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        dict lappend model arcs $arc
      } elseif {$group eq "bus"} {
        set bus_direction ""
      }
      continue
    }
    set group [lindex $stack end]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      if {$group eq "bus" && $key eq "direction"} {
        set bus_direction $value
      } elseif {$group eq "pin" && $key eq "direction"} {
        dict set model pins $pin direction $value
      } elseif {$group eq "pin" && $key eq "clock"} {
        dict set model pins $pin clock [expr {$value eq "true"}]
      } elseif {$group eq "timing" && $key eq "related_pin"} {
        dict set arc related $value
      } elseif {$group eq "timing" && $key eq "timing_type"} {
        dict set arc type $value
      }
    } elseif {$group in {cell_rise cell_fall} && [regexp {^index_1\("([^"]*)"\)} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$group in {cell_rise cell_fall} && [regexp {^values\("([^"]*)"\)} $line -> values]} {
      dict set arc tables $table [list $index [split [string map {" " ""} $values] ,]]
    }
  }
  return $model
}

# a table's value at one load, linear between its points
proc at_load {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set func_sdc [read_text $views/txiq_func.sdc]
set clocks [lmap {match port} [regexp -all -inline {create_clock [^\n]*\[get_ports (\w+)\]} $func_sdc] {set port}]
if {![regexp {set_load ([0-9.]+) \[all_outputs\]} $func_sdc -> load]} {
  fail "liberty: the functional constraints set no output load"
  set load 0.0
}

set models [dict create]
foreach corner $corners {
  set path $views/txiq_$corner.lib
  if {[catch {read_liberty $path} message]} {
    fail "liberty $corner: $message"
    continue
  }
  set model [read_model $path]
  dict set models $corner $model
  set corner_failed $failed

  set model_pins [dict get $model pins]
  foreach name $signals {
    if {![dict exists $model_pins $name]} {
      fail "liberty $corner: $name is missing"
    } elseif {[dict get $model_pins $name direction] ne [dict get $terminals $name direction]} {
      fail "liberty $corner: $name is [dict get $model_pins $name direction], database [dict get $terminals $name direction]"
    }
  }
  foreach name [dict keys $model_pins] {
    if {$name ni $signals} {
      fail "liberty $corner: $name is not a signal terminal of the database"
    }
  }
  if {[lsort [dict get $model supplies]] ne $supplies} {
    fail "liberty $corner: supply pins [lsort [dict get $model supplies]], database $supplies"
  }
  foreach clock $clocks {
    if {![dict exists $model_pins $clock] || ![dict get $model_pins $clock clock]} {
      fail "liberty $corner: $clock is not a clock pin"
    }
  }

  # clock to output and insertion delay at this corner
  set launched {}
  set figures [dict create]
  foreach arc [dict get $model arcs] {
    dict with arc {
      if {$type in {rising_edge falling_edge}} {
        lappend launched $pin
        foreach table [dict values $tables] {
          set delay [at_load $table $load]
          if {![dict exists $figures $related output] || $delay > [lindex [dict get $figures $related output] 0]} {
            dict set figures $related output [list $delay $pin]
          }
        }
      } elseif {$type eq "max_clock_tree_path"} {
        dict set figures $pin insertion [tcl::mathfunc::max {*}[lmap table [dict values $tables] {lindex $table 1 0}]]
      }
    }
  }
  foreach name $signals {
    if {[dict get $terminals $name direction] eq "output" && $name ni $launched} {
      fail "liberty $corner: output $name has no clock-to-output arc"
    }
  }
  foreach clock $clocks {
    set line [format "  %-13s %-9s" $corner $clock]
    if {[dict exists $figures $clock insertion]} {
      append line [format " insertion %.3f ns" [dict get $figures $clock insertion]]
    }
    if {[dict exists $figures $clock output]} {
      lassign [dict get $figures $clock output] delay pin
      append line [format ", clock to output %.3f ns at %.0f fF (%s)" $delay [expr {$load * 1000}] $pin]
    }
    puts $line
  }
  if {$failed == $corner_failed} {
    puts "PASS liberty $corner: [dict size $model_pins] pins and [llength [dict get $model supplies]] supplies as in the database, clocks [join $clocks {, }]"
  }
}

# every clock-to-output delay falls from each corner to the next faster one
foreach slow [lrange $corners 0 end-1] fast [lrange $corners 1 end] {
  if {![dict exists $models $slow] || ![dict exists $models $fast]} {
    continue
  }
  set slow_tables [dict create]
  foreach arc [dict get $models $slow arcs] {
    if {[dict get $arc type] in {rising_edge falling_edge}} {
      dict for {table entry} [dict get $arc tables] {
        dict set slow_tables [list [dict get $arc pin] [dict get $arc related] $table] [lindex $entry 1]
      }
    }
  }
  set compared 0
  set above {}
  foreach arc [dict get $models $fast arcs] {
    if {[dict get $arc type] ni {rising_edge falling_edge}} {
      continue
    }
    dict for {table entry} [dict get $arc tables] {
      set key [list [dict get $arc pin] [dict get $arc related] $table]
      if {![dict exists $slow_tables $key]} {
        fail "liberty: $key is at $fast and not at $slow"
        continue
      }
      incr compared
      foreach fast_value [lindex $entry 1] slow_value [dict get $slow_tables $key] {
        if {$fast_value >= $slow_value} {
          lappend above "$key $fast_value against $slow_value"
          break
        }
      }
    }
  }
  if {[llength $above]} {
    fail "liberty: [llength $above] of $compared clock-to-output tables at $fast are not below $slow, first [lindex $above 0]"
  } elseif {$compared == 0} {
    fail "liberty: no clock-to-output table to compare between $slow and $fast"
  } else {
    puts "PASS liberty: all $compared clock-to-output tables at $fast are below $slow"
  }
}

# gate netlists
foreach {netlist expected} [list txiq.v $signals txiq_power.v [lsort [concat $signals $supplies]]] {
  set ports [dict create]
  foreach line [split [read_text $views/$netlist] \n] {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  set netlist_failed $failed
  if {[lsort [dict keys $ports]] ne $expected} {
    set missing [lmap name $expected {expr {[dict exists $ports $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $ports] {expr {$name in $expected ? [continue] : $name}}]
    fail "$netlist: ports missing [list $missing], not in the database [list $extra]"
  }
  dict for {name direction} $ports {
    if {[dict exists $terminals $name] && $direction ne [dict get $terminals $name direction]} {
      fail "$netlist: $name is $direction, database [dict get $terminals $name direction]"
    }
  }
  if {$failed == $netlist_failed} {
    puts "PASS $netlist: [dict size $ports] ports as in the database"
  }
}

# scan chain list
proc close_chain {} {
  global chain expected_length found_length registers
  if {$chain ne "" && $found_length != $expected_length} {
    fail "chains: chain $chain lists $found_length registers, its header $expected_length"
  }
  incr registers $found_length
}

set chain_failed $failed
set chain ""
set chains {}
set registers 0
set found_length 0
set expected_length 0
foreach line [split [read_text $chain_file] \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\w+) (\d+)$} $line -> number domain length]} {
    close_chain
    set chain $number
    set expected_length $length
    set found_length 0
    lappend chains $chain
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {![dict exists $terminals $port]} {
        fail "chains: chain $chain has no port $port"
      }
    }
    puts "  chain $chain: $domain, $length registers"
  } elseif {$chain eq ""} {
    fail "chains: $line comes before the first chain"
  } else {
    incr found_length
    if {[$block findInst $line] eq "NULL"} {
      fail "chains: chain $chain names $line, which is not in the database"
    }
  }
}
close_chain
if {[llength $chains] == 0} {
  fail "chains: no chain"
}
if {$failed == $chain_failed} {
  puts "PASS chains: [llength $chains] chains of $registers registers, every one in the database"
}

puts [expr {$failed ? "VIEWS FAIL" : "VIEWS PASS"}]
exit $failed
