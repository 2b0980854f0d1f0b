set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(TXIQ_CORNER)
set activity_dir $::env(TXIQ_ACTIVITY)
set limit_pct 15.0
set min_annotated 0.95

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

proc read_activity {path} {
  set table [dict create]
  set file [open $path]
  gets $file header
  while {[gets $file line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  return [list [lrange $header 2 3] $table]
}

# netlist names of the simulated bits
# Synthesis names a flip-flop after its register bit with the cell type appended (u_lane0/history_q[3]$_DFF_PN0_)
# and joins generate scopes with a dot, while the SAIF nests every scope.
proc activity_key {name} {
  regsub {\$.*$} $name {} name
  return [string map {. /} $name]
}

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![string match sky130_sram_* [get_property $cell ref_name]]} {
    lappend flops $cell
  }
}
set kit_cells [get_cells -hierarchical -filter "ref_name=~sky130_fd_sc_hd__sdlclkp_* || ref_name=~sky130_sram_*"]
foreach cell [get_cells -hierarchical -filter "ref_name=~sky130_fd_sc_hd__mux2_*"] {
  if {[string match */u_root_mux/u_cell [get_full_name $cell]]} {
    lappend kit_cells $cell
  }
}

# flip-flop names in the simulation
# Synthesis keeps some register arrays as memory words of several elements, so that u_estimator/fifo_q[1][33] is
# bit 1 of element 3. Such an array is renamed when its words are a whole multiple of the simulated element.
proc flop_keys {flops table} {
  set keys [dict create]
  set word_bits [dict create]
  foreach cell $flops {
    set key [activity_key [get_full_name $cell]]
    dict set keys $cell $key
    if {![dict exists $table $key] && [regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> base word bit]} {
      dict set word_bits $base 0
    }
  }
  foreach cell $flops {
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} [dict get $keys $cell] -> base word bit]
        && [dict exists $word_bits $base] && $bit >= [dict get $word_bits $base]} {
      dict set word_bits $base [expr {$bit + 1}]
    }
  }
  dict for {base bits} $word_bits {
    set pattern "[string map {\[ \\\[ \] \\\] * \\* ? \\?} $base]\\\[0\\\]\\\[*\\\]"
    set element_bits [llength [dict keys $table $pattern]]
    if {$element_bits == 0 || $bits <= $element_bits || $bits % $element_bits != 0} {
      continue
    }
    set per_word [expr {$bits / $element_bits}]
    puts "$base: $per_word elements of $element_bits bits in each synthesized word"
    foreach cell $flops {
      if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} [dict get $keys $cell] -> name word bit] && $name eq $base} {
        set element [expr {$word * $per_word + $bit / $element_bits}]
        dict set keys $cell "$base\[$element\]\[[expr {$bit % $element_bits}]\]"
      }
    }
  }
  return $keys
}

# annotation of one run
# Register outputs, the outputs of the kit cells that the RTL instantiates, and the input ports take the simulated
# toggle rate and duty. Clock trees and logic follow by propagation from these, so a closed root gate stops its tree.
proc annotate {table keys} {
  global kit_cells
  set annotated 0
  set missing {}
  dict for {cell key} $keys {
    if {[dict exists $table $key]} {
      lassign [dict get $table $key] density duty
      set_power_activity -pins [get_pins -of_objects $cell -filter "lib_pin_name==Q"] -density $density -duty $duty
      incr annotated
    } else {
      lappend missing [get_full_name $cell]
    }
  }
  foreach cell $kit_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set key [activity_key [get_full_name $pin]]
      if {![dict exists $table $key]} {
        error "no activity for [get_full_name $pin]"
      }
      lassign [dict get $table $key] density duty
      set_power_activity -pins $pin -density $density -duty $duty
    }
  }
  foreach port [all_inputs] {
    set key [get_full_name $port]
    if {![dict exists $table $key]} {
      error "no activity for input $key"
    }
    lassign [dict get $table $key] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  return [list $annotated $missing]
}

set failed 0

# conditions of each run in its window
proc check_conditions {run window table} {
  global failed
  set window_ns [expr {[lindex $window 1] - [lindex $window 0]}]
  set tx_edges [expr {[lindex [dict get $table clk_tx] 0] * $window_ns}]
  set ring_edges [expr {[lindex [dict get $table clk_ring] 0] * $window_ns}]
  set estimator_busy [lindex [dict get $table u_estimator/est_busy] 1]
  if {$run eq "idle"} {
    set met [expr {$tx_edges <= 2 && $ring_edges > 0 && $estimator_busy <= 0.01}]
  } else {
    set met [expr {$tx_edges > 0 && $ring_edges > 0 && $estimator_busy > 0}]
  }
  puts [format "%s %s window: clk_tx %.0f edges, clk_ring %.0f edges, estimator busy %.1f%% of the window" \
    [expr {$met ? "PASS" : "FAIL"}] $run $tx_edges $ring_edges [expr {100.0 * $estimator_busy}]]
  if {!$met} {
    set failed 1
  }
}

# power of each run
set scene [sta::cmd_scene]
foreach run {workload idle} {
  lassign [read_activity $activity_dir/$run.activity] window table
  if {$run eq "workload"} {
    set keys [flop_keys $flops $table]
  }
  lassign [annotate $table $keys] annotated missing
  check_conditions $run $window $table
  set fraction [expr {double($annotated) / [llength $flops]}]
  puts [format "%s: window %s to %s ns, %d of %d flip-flops annotated (%.1f%%)" $run {*}$window \
    $annotated [llength $flops] [expr {100.0 * $fraction}]]
  foreach name [lrange $missing 0 19] {
    puts "  not in the simulation: $name"
  }
  if {$fraction < $min_annotated} {
    puts [format "FAIL %s: %.1f%% of the flip-flops annotated, below %.0f%%" $run \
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
