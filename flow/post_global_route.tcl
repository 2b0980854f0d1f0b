# the SRAM views state no antenna values, so the flow repairs against the gate area added to their copies
repair_antennas -iterations 5 -ratio_margin 30
