# supply nets
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# cell grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# macro grid: the met5 straps pass over the SRAMs and drop vias onto their vccd1 and vssd1 rings (met4 on the flanks)
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_sram_* $master] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
