# The flow leaves test_mode and scan_en free, so that the scan paths get hold repair in the functional clocks.
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/interfaces_func.sdc

# shift-mode ports
# clk_scan is defined from the tree step on. The scan ports' shift-mode delays are added beside the functional
# ones, so that hold repair after the tree and after global routing also covers the shift-mode port paths.
if {[llength [get_clocks -quiet clk_scan]] > 0} {
  set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
  set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_tx clk_orx clk_ring}
  set scan_inputs [get_ports {scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  set_input_delay {*}[at_mean_arrival clk_scan] -max 10.0 -add_delay $scan_inputs
  set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 -add_delay $scan_inputs
  set_output_delay {*}[at_mean_arrival clk_scan] -max 10.0 -add_delay $scan_outputs
  set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 -add_delay $scan_outputs
}
