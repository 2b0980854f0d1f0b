# the SRAM views state no antenna values, so the flow repairs against the gate area added to their copies
repair_antennas -iterations 5 -ratio_margin 30

# slew after the diodes
# The flow's slew repair runs before the antenna repair, and a net that then took many diodes kept their load
# (run M: 70 diodes on a state SRAM address bit, 1.05 ns at ss). Slew and capacitance are repaired again with the
# global route's parasitics, and the nets that change are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
check_antennas
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
