# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_tx clk_orx clk_ring clk_scan}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {tx_in_* orx_in_* ring_in_* stop_req_* por_n test_mode scan_en scan_in[*]}]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets; the flow reads copies without
# that limit, so this limit holds their pins instead.
set_max_transition 0.75 [current_design]
