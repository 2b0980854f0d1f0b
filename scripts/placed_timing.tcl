# setup and hold at the slow corner on a placed database, with placement parasitics
# usage: TXIQ_ODB=... TXIQ_SDC=... openroad -no_init -no_splash -exit scripts/placed_timing.tcl
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set corner [expr {[info exists ::env(TXIQ_CORNER)] ? $::env(TXIQ_CORNER) : "ss_100C_1v60"}]

read_liberty $lib_dir/sky130_fd_sc_hd__${corner}.lib
foreach lib [glob $sram_dir/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(TXIQ_ODB)
read_sdc $::env(TXIQ_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

foreach clock {clk_core clk_tx clk_orx clk_ring} {
  set paths [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts [format "setup %-9s worst %8.3f ns" $clock [get_property $path slack]]
  }
}
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
