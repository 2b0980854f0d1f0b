create_clock -name clk_core -period 12.658 [get_ports clk_core]
set_clock_uncertainty -setup 0.38 [get_clocks clk_core]

create_clock -name clk_tx -period 16.276 [get_ports clk_tx]
set_clock_uncertainty -setup 0.49 [get_clocks clk_tx]

create_clock -name clk_orx -period 16.276 [get_ports clk_orx]
set_clock_uncertainty -setup 0.49 [get_clocks clk_orx]

create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]

# The clocks are asynchronous to each other but are not put in clock groups, because interfaces_func.sdc bounds
# every path between them with a set_max_delay.
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
