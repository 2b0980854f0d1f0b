set block [ord::get_db_block]

# domains by their root mux, and the scan inputs of their chains
set ::chain_plan {
  tx   {0 1 2 3}
  core {4 5 6}
  orx  {7}
  ring {8}
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc bterm_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# loads of a net, seen through the buffers that placement adds
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|dlygate[0-9a-z]+|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [output_net $inst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# registers of each domain, found forward from the root mux through buffers, inverters and clock gates
set domain_of [dict create]
foreach {domain chains} $::chain_plan {
  set root NULL
  foreach inst [$block getInsts] {
    if {[regexp "(^|\[./\])u_${domain}_control\[./\]u_root_mux\[./\]u_cell$" [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq "NULL"} {
    utl::error FLW 941 "no root mux for domain $domain"
  }
  set queue [list [output_net $root]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {__sdf} $master] && $pin in {CLK CLK_N}} {
        if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] ne $domain} {
          utl::error FLW 942 "[$inst getName] is clocked from two domains"
        }
        dict set domain_of $inst $domain
      } elseif {[regexp {__(s?dlclkp|clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate[0-9a-z]+)_[0-9]+$} $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
  if {![dict exists $domain_of $inst]} {
    utl::error FLW 943 "[$inst getName] is reached from no root mux"
  }
  lappend flops $inst
}

# A synchronizer's first stage is followed by its own second stage, so it never ends a chain and feeds only that stage.
set follower [dict create]
set led [dict create]
foreach inst $flops {
  if {![regexp {stage1_q} [$inst getName]]} continue
  set q [[$inst findITerm Q] getNet]
  foreach iterm [buffered_loads $q] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {__sdf} [[$next getMaster] getName]]} {
      dict set follower $inst $next
      dict set led $next 1
    }
  }
  if {![dict exists $follower $inst]} {
    utl::error FLW 944 "[$inst getName] has no second stage on its Q"
  }
}

# stitch each domain along a serpentine over its own registers, cut into equal chains
set chain_file [open $::env(TXIQ_SCAN_CHAINS) w]
set tie_nets {}
foreach {domain chains} $::chain_plan {
  set units {}
  set count 0
  foreach inst $flops {
    if {[dict get $domain_of $inst] ne $domain || [dict exists $led $inst]} continue
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    lappend units [concat [center $inst] [list $unit]]
    incr count [llength $unit]
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set lx [tcl::mathfunc::min {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $lx) * double([tcl::mathfunc::max {*}$ys] - $ly))}]
  set stripe [expr {max(1, int(2 * sqrt($area / [llength $units])))}]
  set ordered {}
  foreach unit $units {
    lassign $unit x y members
    set band [expr {int(($y - $ly) / $stripe)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $members]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set chain_count [llength $chains]
  set index 0
  set done 0
  foreach chain $chains {
    set target [expr {round(double($count) * ($index + 1) / $chain_count)}]
    set chain_units {}
    while {$done < $target && [llength $ordered]} {
      set unit [lindex [lindex $ordered 0] 2]
      set ordered [lrange $ordered 1 end]
      lappend chain_units $unit
      incr done [llength $unit]
    }
    incr index

    # start at the end nearer the scan input pin
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [center [lindex $chain_units 0 0]] first_x first_y
    lassign [center [lindex $chain_units end 0]] last_x last_y
    if {hypot($last_x - $pin_x, $last_y - $pin_y) < hypot($first_x - $pin_x, $first_y - $pin_y)} {
      set chain_units [lreverse $chain_units]
    }
    set members [concat {*}$chain_units]

    set scan_in [bterm_net $block "scan_in\[$chain\]"]
    set previous $scan_in
    foreach inst $members {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }

    # scan_out is tied low in the netlist: its driver or its output buffer moves to the last register
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set moved 0
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {__(buf|clkdlybuf4s[0-9]+)_[0-9]+$} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        lappend tie_nets [$input getNet]
        $input disconnect
        $input connect $previous
        set moved 1
      } else {
        lappend tie_nets $out_net
      }
    }
    if {!$moved} {
      $scan_out disconnect
      $scan_out connect $previous
    }

    puts $chain_file "chain $chain $domain [llength $members]"
    foreach inst $members {
      puts $chain_file [$inst getName]
    }
    utl::info FLW 945 "chain $chain in $domain: [llength $members] registers"
  }
}
close $chain_file

# tie cells left without a load
foreach net [lsort -unique $tie_nets] {
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  set ties [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach tie $ties {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}

global_connect
