# the SRAM views state no antenna values, so the flow repairs against the gate area added to their copies
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
estimate_parasitics -global_routing

# slew after the diodes
# The step's slew repair comes before the antenna repair, and repair_design after the diodes stops with EST-0104.
# Drivers of nets near the limit are upsized in their family instead, 0.1 ns below the SDC's 0.75 ns because
# extraction reads up to 0.06 ns higher than this estimate (run O).
set post_grt_slew_threshold 0.65
set block [ord::get_db_block]

proc post_grt_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      continue
    }
    if {[catch {get_property $pin slew_max} slew]} {
      continue
    }
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

for {set round 1} {$round <= 3} {incr round} {
  set resize {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set worst [post_grt_worst_slew $net]
    if {$worst < $post_grt_slew_threshold} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        incr diodes
      }
    }
    set larger ""
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
      foreach candidate {2 4 6 8 12 16} {
        if {$candidate > $size && [get_lib_cells -quiet */${family}_$candidate] ne ""} {
          set larger ${family}_$candidate
          # two steps where the family has them: one step (buf_4 to buf_6) gains too little on a long net
          if {$candidate >= 2 * $size} {
            break
          }
        }
      }
    }
    puts [format "post-grt slew: round %d %s %.3f ns, %d loads, %d diodes, driver %s %s to %s" $round \
      [$net getName] $worst [expr {[llength [$net getITerms]] - 1}] $diodes [$inst getName] $master \
      [expr {$larger eq "" ? "none" : $larger}]]
    if {$larger ne ""} {
      lappend resize $inst $larger
    }
  }
  if {[llength $resize] == 0} {
    break
  }
  # Only the resized cells may move. Legalising the rest moved diodes, which rerouted a clk_core branch with 121
  # diodes and took it to 146 (run S, first try).
  global_route -start_incremental
  set resized {}
  foreach {inst larger} $resize {
    $inst swapMaster [[ord::get_db] findMaster $larger]
    lappend resized $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  puts "post-grt slew: round $round, [expr {[llength $resize] / 2}] drivers upsized"
  if {[check_antennas] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
  }
  estimate_parasitics -global_routing
}

check_antennas
report_check_types -max_slew -max_capacitance -violators
