# ten worst setup and hold endpoints of each clock, one mode and corner, with the extracted parasitics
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
if {$::env(TXIQ_SPEF) eq "" || ![file exists $::env(TXIQ_SPEF)]} {
  puts "FAIL worst paths: no SPEF given"
  exit 1
}
read_spef $::env(TXIQ_SPEF)

puts "worst paths: mode $mode, corner $corner, [file tail $::env(TXIQ_SPEF)], database [file tail $::env(TXIQ_ODB)]"
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  foreach {kind delay} {setup max hold min} {
    puts "\n$clock $kind"
    report_checks -path_delay $delay -to [get_clocks $clock] -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 3
  }
}

# clock-gating checks at the GATE pins of the root and unit gates
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~sky130_fd_sc_hd__sdlclkp_*"] \
  -filter "lib_pin_name==GATE"]
puts "\nclock gating checks at [llength $gate_pins] GATE pins"
foreach {kind delay} {setup max hold min} {
  puts "\nclock gating $kind"
  report_checks -path_delay $delay -to $gate_pins -group_path_count 4 -endpoint_path_count 1 -format end -digits 3
}
