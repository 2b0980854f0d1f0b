create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: every root mux passes clk_scan
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flip-flop takes SCD, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# scan chains
set_input_delay {*}[at_mean_arrival clk_scan] -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_scan] -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports {scan_out[*]}]

# functional ports: the tester drives and strobes them with the scan ports
set functional_inputs [get_ports {tx_in_* orx_in_* ring_in_* stop_req_*}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 10.0 $functional_inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 $functional_inputs
set functional_outputs [get_ports {tx_out_* lb_* ring_out_* stop_ack_*}]
set_output_delay {*}[at_mean_arrival clk_scan] -max 10.0 $functional_outputs
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 $functional_outputs
