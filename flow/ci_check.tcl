suppress_message STA 1140
set views $::env(WORK_HOME)/views
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $views/*.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(TXIQ_ODB)

# constraints of the mode: a name that matches nothing prints a warning, which fails the check
set mode $::env(TXIQ_MODE)
read_sdc constraints/$mode.sdc
set failures 0

# every endpoint constrained: check_setup prints a warning for each kind of miss
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -multiple_clock

# every register clocked, except the clock pins of unused macro ports, which the RTL ties low
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} continue
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    puts "$mode: [get_full_name $pin] is tied to [sta::pin_sim_logic_value $pin]"
  } else {
    puts "Error: [get_full_name $pin] has no clock"
    incr failures
  }
}
puts "$mode: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns at global placement"

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # macros: fixed, inside the core, on the manufacturing grid, apart from each other
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "Error: macro $name is [$inst getPlacementStatus], not fixed"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "Error: macro $name is off the manufacturing grid"
      incr failures
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "Error: macros $name and [$other getName] overlap"
        incr failures
      }
    }
    lappend macros $inst
  }
  puts "$mode: [llength $macros] macros checked"

  # supplies: every supply pin on a net of its kind, and both grids connected to every macro
  # (cells are not on their rows before detailed placement, so the grid check leaves them out)
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open_supplies < 10} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open_supplies
      }
    }
  }
  if {$open_supplies} {
    puts "Error: $open_supplies supply pins are unconnected"
    incr failures
  }
  foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "Error: $net grid: $message"
      incr failures
    }
  }
}

if {$failures} {
  puts "Error: $failures checks failed in $mode mode"
  exit 1
}
puts "$mode: constraints, macros and supplies are clean"
