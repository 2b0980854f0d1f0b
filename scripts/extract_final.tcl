source scripts/kit_extraction.tcl
read_db $::env(TXIQ_ODB)
kit_extract $::env(TXIQ_CORNER) $::env(TXIQ_SPEF)
