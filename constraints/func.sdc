source constraints/clocks_func.sdc

# functional mode: the root muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flip-flop takes D, and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/interfaces_func.sdc
