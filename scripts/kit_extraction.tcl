# extraction with the kit's rules for a corner
# The technology LEF gives no resistance for the cuts, so the kit's values per cut are set first. With them and the
# kit's max rules the insertion delay agrees with sign-off's ss extraction, where the flow's own rules read up to
# 0.17 ns less (run S, clk_core 3.733 against 3.898 ns).
proc kit_extract {corner spef} {
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
}
