name,figure,value
txiq,bench_idle_end_ns,291800
txiq,bench_idle_start_ns,185381
txiq,bench_image_rejection_chain0_centi_db,5728
txiq,bench_image_rejection_chain1_centi_db,6067
txiq,bench_load_end_ns,549496
txiq,bench_load_start_ns,202496
txiq,bench_stop_cycles,45246
txiq,bench_stop_transfers,5
txiq,bench_update_cycles,52
txiq,cell_area_um2,461904
txiq,core_area_um2,4.1325e+06
txiq,die_area_um2,4.20083e+06
txiq,excepted_endpoints,875
txiq,exceptions,39
txiq,hold_slack_ns,-0.02195
txiq,max_delays_ns,43.401
txiq,period_ns,12.658
txiq,power_mw,66.3206
txiq,setup_slack_ns,0.193932
txiq,synth_cells,49157
txiq,timed_endpoints,21700
txiq,wire_length_um,2.108e+06
