# the SRAM views state no antenna values, so the flow repairs against the gate area added to their copies
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
