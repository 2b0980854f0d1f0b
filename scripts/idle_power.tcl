set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(TXIQ_CORNER)
set limit_pct 15.0
set min_annotated 0.99
set min_fraction 0.99
set max_idle_fraction 0.01
set max_stopped_edges 2

# design at one corner
read_liberty $lib_dir/sky130_fd_sc_hd__${corner}.lib
foreach lib [glob $::env(WORK_HOME)/views/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(TXIQ_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(TXIQ_SPEF) ne ""} {
  read_spef $::env(TXIQ_SPEF)
  set parasitics "extracted, [file tail $::env(TXIQ_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity table of one run: its window, then the top-level nets and the cell pins of the gate simulation
proc read_activity {path table_name} {
  upvar $table_name table
  array unset table
  set file [open $path]
  gets $file header
  while {[gets $file line] >= 0} {
    lassign $line kind name density duty
    set table($kind,$name) [list $density $duty]
  }
  close $file
  return [lrange $header 2 3]
}

# signal pins of every cell, by name without escapes as the simulation writes them
set design_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  dict set design_pins [string map {\\ {}} [get_full_name $pin]] $pin
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_clocks -quiet [get_full_name $port]] eq ""} {
    lappend data_inputs $port
  }
}

# annotation of one run
# Every cell pin takes its simulated toggle rate and duty, so nothing is propagated through the logic. Pins that
# the simulation does not name keep no value from the run before.
set annotated_pins {}
proc annotate {table_name} {
  upvar $table_name table
  global design_pins data_inputs annotated_pins
  if {$annotated_pins ne ""} {
    unset_power_activity -pins $annotated_pins
  }
  set annotated_pins {}
  set missing {}
  dict for {key pin} $design_pins {
    if {[info exists table(pin,$key)]} {
      lassign $table(pin,$key) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      lappend annotated_pins $pin
    } else {
      lappend missing $key
    }
  }
  foreach port $data_inputs {
    set key [get_full_name $port]
    if {![info exists table(net,$key)]} {
      error "no activity for input $key"
    }
    lassign $table(net,$key) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  return $missing
}

set failed 0

# conditions of each run in its window
proc net_activity {table_name name} {
  upvar $table_name table
  if {![info exists table(net,$name)]} {
    error "no activity for net $name"
  }
  return $table(net,$name)
}

proc check_conditions {run window table_name} {
  upvar $table_name table
  global failed min_fraction max_idle_fraction max_stopped_edges
  set window_ns [expr {[lindex $window 1] - [lindex $window 0]}]
  set running {clk_core clk_orx clk_ring}
  if {$run eq "workload"} {
    lappend running clk_tx
  }
  set met 1
  set notes {}
  foreach clock {clk_core clk_tx clk_orx clk_ring} {
    set edges [expr {[lindex [net_activity table $clock] 0] * $window_ns}]
    set expected [expr {2.0 * $window_ns / [get_property [get_clocks $clock] period]}]
    lappend notes [format "%s %.0f of %.0f edges" $clock $edges $expected]
    if {$clock in $running && $edges < $min_fraction * $expected} {
      set met 0
    }
    if {$clock ni $running && $edges > $max_stopped_edges} {
      set met 0
    }
  }
  set valid [lindex [net_activity table tx_in_valid] 1]
  set busy [lindex [net_activity table est_busy] 1]
  if {$run eq "workload"} {
    set met [expr {$met && $valid >= $min_fraction && $busy >= $min_fraction}]
  } else {
    set met [expr {$met && $busy <= $max_idle_fraction}]
  }
  puts [format "%s %s window: %s, tx_in_valid high %.1f%%, estimator busy %.1f%% of the window" \
    [expr {$met ? "PASS" : "FAIL"}] $run [join $notes ", "] [expr {100.0 * $valid}] [expr {100.0 * $busy}]]
  if {!$met} {
    set failed 1
  }
}

# power of each run
set scene [sta::cmd_scene]
set files [dict create workload $::env(TXIQ_WORKLOAD) idle $::env(TXIQ_IDLE)]
foreach run {workload idle} {
  set path [dict get $files $run]
  set window [read_activity $path table]
  set missing [annotate table]
  check_conditions $run $window table
  set count [dict size $design_pins]
  set fraction [expr {double($count - [llength $missing]) / $count}]
  puts [format "%s: %s, window %s to %s ns, %d of %d cell pins annotated (%.2f%%)" $run [file tail $path] \
    {*}$window [expr {$count - [llength $missing]}] $count [expr {100.0 * $fraction}]]
  foreach name [lrange $missing 0 19] {
    puts "  not in the simulation: $name"
  }
  if {$fraction < $min_annotated} {
    puts [format "FAIL %s: %.2f%% of the cell pins annotated, below %.0f%%" $run \
      [expr {100.0 * $fraction}] [expr {100.0 * $min_annotated}]]
    set failed 1
  }
  report_power -digits 4

  # total, sequential, combinational, clock, macro and pad, each as internal, switching, leakage and total
  set groups [sta::design_power $scene]
  dict set power $run sequential [lindex $groups 7]
  dict set power $run combinational [lindex $groups 11]
  dict set power $run clock [lindex $groups 15]
  dict set power $run macro [lindex $groups 19]
  dict set power $run cells [expr {[lindex $groups 3] - [lindex $groups 19]}]
}

# ratio
puts ""
puts "corner $corner, parasitics: $parasitics"
puts [format "%-10s %12s %14s %10s %18s %10s" run sequential combinational clock "standard cells" macros]
foreach run {workload idle} {
  set values {}
  foreach group {sequential combinational clock cells macro} {
    lappend values [expr {1000.0 * [dict get $power $run $group]}]
  }
  puts [format "%-10s %9.3f mW %11.3f mW %7.3f mW %15.3f mW %7.3f mW" $run {*}$values]
}
set ratio_pct [expr {100.0 * [dict get $power idle cells] / [dict get $power workload cells]}]
set information [expr {[info exists ::env(TXIQ_INFORMATION)] && $::env(TXIQ_INFORMATION)}]
if {$information} {
  set verdict INFO
} elseif {$ratio_pct <= $limit_pct} {
  set verdict PASS
} else {
  set verdict FAIL
  set failed 1
}
puts [format "%s idle-power %s: idle is %.1f%% of the workload (limit %.0f%%)" $verdict $corner $ratio_pct $limit_pct]
exit $failed
