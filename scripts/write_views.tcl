set out $::env(TXIQ_VIEWS)

# netlists
# The netlist without supplies leaves out the cells that have no signal pin, as the gate-level checks do.
set ::env(TXIQ_NETLIST) $out/txiq.v
source scripts/write_gate_netlist.tcl
write_verilog -include_pwr_gnd -remove_cells $physical $out/txiq_power.v

# abstract
write_abstract_lef -bloat_occupied_layers $out/txiq.lef

# constraints of each mode in one file
# The sign-off helper that places port delays at the domain's mean clock arrival is left out, and its calls
# become plain -clock options, so that the integrator's copy names ports and clocks only.
proc flatten {path} {
  set lines {}
  set file [open $path]
  foreach line [split [string trimright [read $file]] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      if {[string match constraints/* $sourced]} {
        lappend lines {*}[flatten $sourced]
      }
      continue
    }
    regsub -all {\{\*\}\[at_mean_arrival (\w+)\]} $line {-clock \1} line
    lappend lines $line
  }
  close $file
  return $lines
}

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob $::env(WORK_HOME)/views/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $lib
}

foreach mode {func shift} {
  set text [join [flatten constraints/$mode.sdc] \n]
  foreach word {get_pins get_cells get_nets -reference_pin at_mean_arrival mean_clock_arrival source} {
    if {[regexp -- "(^|\\s|\\\[)$word\\M" $text]} {
      error "$mode: the flattened constraints still use $word"
    }
  }
  set patterns {}
  foreach {call words} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $text] {
    lappend patterns {*}$words
  }
  foreach {call word} [regexp -all -inline {\[get_ports ([^\s\{\[\]]+)\]} $text] {
    lappend patterns $word
  }
  foreach pattern $patterns {
    if {[llength [get_ports -quiet $pattern]] == 0} {
      error "$mode: no port matches $pattern"
    }
  }
  set file [open $out/txiq_$mode.sdc w]
  puts $file $text
  close $file
  read_sdc $out/txiq_$mode.sdc
  set clocks [lmap {match name} [regexp -all -inline {create_clock -name (\S+)} $text] {set name}]
  puts "constraints $mode: [llength [split $text \n]] lines, clocks [join $clocks {, }]"
}
