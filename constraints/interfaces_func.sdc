source /opt/signoff/sdc.tcl

# west: transmit samples
set tx_inputs [get_ports {tx_in_data[*] tx_in_valid}]
set_input_delay {*}[at_mean_arrival clk_tx] -max 6.5 $tx_inputs
set_input_delay {*}[at_mean_arrival clk_tx] -min 0.0 $tx_inputs

# east: corrected samples
set tx_outputs [get_ports {tx_out_data[*] tx_out_valid}]
set_output_delay {*}[at_mean_arrival clk_tx] -max 8.1 $tx_outputs
set_output_delay {*}[at_mean_arrival clk_tx] -min 0.0 $tx_outputs

# south: observation samples and loopback controls
set orx_inputs [get_ports {orx_in_data[*] orx_in_valid}]
set_input_delay {*}[at_mean_arrival clk_orx] -max 7.3 $orx_inputs
set_input_delay {*}[at_mean_arrival clk_orx] -min 0.0 $orx_inputs

set loopback_outputs [get_ports {lb_select[*] lb_phase}]
set_output_delay {*}[at_mean_arrival clk_core] -max 5.1 $loopback_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $loopback_outputs

# north: configuration ring
set ring_inputs [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}[at_mean_arrival clk_ring] -max 40.0 $ring_inputs
set_input_delay {*}[at_mean_arrival clk_ring] -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}[at_mean_arrival clk_ring] -max 40.0 $ring_outputs
set_output_delay {*}[at_mean_arrival clk_ring] -min 0.0 $ring_outputs

# north: asynchronous requests and power-on reset

# each stop request starts in its own clock, so that its bound below is a constrained path
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports stop_req_core]
set_input_delay {*}[at_mean_arrival clk_tx] 0.0 [get_ports stop_req_tx]
set_input_delay {*}[at_mean_arrival clk_orx] 0.0 [get_ports stop_req_orx]

# stop_req_core enters txiq_sync in clk_core; the bound keeps the wire to its first stage within one core period
set_max_delay 12.658 -ignore_clock_latency -from [get_ports stop_req_core]
# stop_req_core has no hold relation to any clock
set_false_path -hold -from [get_ports stop_req_core]

# stop_req_tx enters txiq_sync in clk_tx; the bound keeps the wire to its first stage within one transmit period
set_max_delay 16.276 -ignore_clock_latency -from [get_ports stop_req_tx]
# stop_req_tx has no hold relation to any clock
set_false_path -hold -from [get_ports stop_req_tx]

# stop_req_orx enters txiq_sync in clk_orx; the bound keeps the wire to its first stage within one observation period
set_max_delay 16.276 -ignore_clock_latency -from [get_ports stop_req_orx]
# stop_req_orx has no hold relation to any clock
set_false_path -hold -from [get_ports stop_req_orx]

# por_n asserts asynchronously and is released in each domain by txiq_reset_sync and the configuration transfer
# that follows; the bound keeps it within the shortest period
set_max_delay 12.658 -ignore_clock_latency -from [get_ports por_n]
# por_n has no hold relation to any clock
set_false_path -hold -from [get_ports por_n]

# north: scan ports, which in this mode only set the timing of the first and last register of each chain
set tx_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set tx_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}[at_mean_arrival clk_tx] -max 4.9 $tx_scan_inputs
set_input_delay {*}[at_mean_arrival clk_tx] -min 0.0 $tx_scan_inputs
set_output_delay {*}[at_mean_arrival clk_tx] -max 4.9 $tx_scan_outputs
set_output_delay {*}[at_mean_arrival clk_tx] -min 0.0 $tx_scan_outputs

set core_scan_inputs [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.8 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.8 $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_outputs

set_input_delay {*}[at_mean_arrival clk_orx] -max 4.9 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_orx] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival clk_orx] -max 4.9 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival clk_orx] -min 0.0 [get_ports {scan_out[7]}]

set_input_delay {*}[at_mean_arrival clk_ring] -max 30.0 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}[at_mean_arrival clk_ring] -max 30.0 [get_ports {scan_out[8]}]
set_output_delay {*}[at_mean_arrival clk_ring] -min 0.0 [get_ports {scan_out[8]}]

# north: stop acknowledges, read asynchronously by the stop sequencer outside
# Each is bounded to half its own period from the launching register, without the clock's insertion delay, which
# the outside reader does not see.
set_max_delay 6.329 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports stop_ack_core]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_ports stop_ack_tx]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_orx] -to [get_ports stop_ack_orx]

# crossings
# Every transfer is a four-phase handshake whose data is held from one cycle before the request rises until the
# acknowledge returns, and every request, acknowledge, pending flag, toggle and running level enters a two-stage
# txiq_sync. A soft reset or a lost-clock clear asserts asynchronously and is released inside the receiving domain,
# by two edges of its clock or once the domain's configuration receiver has taken its words. Each path
# between two clocks is therefore bounded to one period of the faster clock, without clock latency, so that held data
# settles before the synchronized request takes it, and its hold check is cut because the clocks are asynchronous.

# ring to core: configuration words and pending flag, status fetch, soft reset and the lost-clock clear and arm
# toggle of clk_core
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# ring to core: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ring to transmit: TX_CONFIG, its pending flag and soft reset
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_tx]
# ring to transmit: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_tx]

# ring to observation: ORX_CONFIG, its pending flag and soft reset
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_orx]
# ring to observation: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_orx]

# core to ring: status word and its acknowledge, configuration acknowledge and the clk_core monitor toggle
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# core to ring: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# transmit to ring: configuration acknowledge
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_ring]
# transmit to ring: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_ring]

# observation to ring: configuration acknowledge
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_orx] -to [get_clocks clk_ring]
# observation to ring: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_orx] -to [get_clocks clk_ring]

# core to transmit: coefficient set and its request, capture request and parameters, lost-clock clear and arm toggle of clk_tx
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
# core to transmit: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]

# core to observation: capture request and parameters, lost-clock clear and arm toggle of clk_orx
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_orx]
# core to observation: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_orx]

# transmit to core: capture done and interrupted, writer running, coefficient acknowledge, clk_tx monitor toggle
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# transmit to core: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# observation to core: capture done and interrupted, writer running and the clk_orx monitor toggle
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks clk_orx] -to [get_clocks clk_core]
# observation to core: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_orx] -to [get_clocks clk_core]
