# tighter than the placer's view: met1 carries the rails and met4 the straps
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(TXIQ_ROOT)/flow/macro_pin_buffers.tcl

# slew headroom for the diodes
# The antenna repair comes after the slew repair of this step and loads long nets with diodes (run N at global
# route: 22 pins at 0.79 to 0.85 ns against 0.75), and a repair after the diodes stopped the tool (EST-0104, then
# a crash in the incremental route). The slew repair of this step therefore aims at half the limit.
set ::env(SLEW_MARGIN) 50
