# tighter than the placer's view: met1 carries the rails and met4 the straps
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(TXIQ_ROOT)/flow/macro_pin_buffers.tcl

