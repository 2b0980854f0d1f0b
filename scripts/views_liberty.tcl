set corner $::env(TXIQ_CORNER)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# one corner only
# Each corner has a session with its own cell library alone, so that no other corner's delays reach the model.
# The SRAMs have a typical view only, which every corner reads.
read_liberty $lib_dir/sky130_fd_sc_hd__${corner}.lib
set srams [glob -nocomplain $::env(WORK_HOME)/views/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} {
  error "expected the two SRAM views in $::env(WORK_HOME)/views, found [llength $srams]"
}
foreach lib $srams {
  read_liberty $lib
}
read_db $::env(TXIQ_ODB)

# functional constraints without the port drivers
# A driving cell on a clock port puts the driver's delay into every arc of the model, so the SDC's drivers are
# skipped and the model is measured from an ideal edge at the pins.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $::env(TXIQ_SPEF)
report_parasitic_annotation -report_unannotated

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  puts [format "mean arrival %s %s %.3f ns" $corner $name [mean_clock_arrival $name]]
}

write_timing_model -library_name txiq_$corner -cell_name txiq $::env(TXIQ_LIBERTY)

# supplies as pg pins
# The model lists VPWR and VGND as plain inputs, which a chip-level netlist without supplies leaves unconnected.
set file [open $::env(TXIQ_LIBERTY)]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "the model gives no nominal voltage"
}
set supplies "  voltage_map (VPWR, $voltage);\n  voltage_map (VGND, 0.0);\n"
foreach {supply type} {VPWR primary_power VGND primary_ground} {
  set plain [format {pin\("%s"\) \{[^\}]*\}} $supply]
  set pg "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $plain $text $pg text] != 1} {
    error "the model has no plain pin $supply"
  }
}
if {![regsub {\n(  nom_process)} $text "\n$supplies\\1" text]} {
  error "the model has no nom_process line"
}
set file [open $::env(TXIQ_LIBERTY) w]
puts -nonewline $file $text
close $file
