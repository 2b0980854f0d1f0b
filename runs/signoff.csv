name,figure,value
txiq,bench_core_stop_cycles,39061
txiq,bench_core_stop_met_transfers,1
txiq,bench_core_stop_transfers,25
txiq,bench_core_stop_window,12
txiq,bench_idle_end_ns,294500
txiq,bench_idle_start_ns,215201
txiq,bench_image_rejection_chain0_centi_db,5698
txiq,bench_image_rejection_chain1_centi_db,6001
txiq,bench_load_end_ns,540507
txiq,bench_load_start_ns,202507
txiq,bench_stop_cycles,45922
txiq,bench_stop_met_transfers,13
txiq,bench_stop_met_transfers_core,4
txiq,bench_stop_met_transfers_orx,4
txiq,bench_stop_met_transfers_tx,5
txiq,bench_stop_transfers,5
txiq,bench_update_cycles,52
txiq,cell_area_um2,465016
txiq,core_area_um2,4.13408e+06
txiq,die_area_um2,4.20243e+06
txiq,excepted_endpoints,935
txiq,exceptions,35
txiq,hold_slack_ns,0.03035
txiq,max_delays_ns,43.401
txiq,period_ns,12.658
txiq,power_mw,66.2615
txiq,setup_slack_ns,0.029631
txiq,synth_cells,49362
txiq,timed_endpoints,21873
txiq,wire_length_um,2.127e+06
txiq_eco,bench_core_stop_cycles,44263
txiq_eco,bench_core_stop_met_transfers,0
txiq_eco,bench_core_stop_transfers,26
txiq_eco,bench_core_stop_window,7
txiq_eco,bench_idle_end_ns,294500
txiq_eco,bench_idle_start_ns,215201
txiq_eco,bench_image_rejection_chain0_centi_db,5698
txiq_eco,bench_image_rejection_chain1_centi_db,6001
txiq_eco,bench_load_end_ns,540507
txiq_eco,bench_load_start_ns,202507
txiq_eco,bench_stop_cycles,46361
txiq_eco,bench_stop_met_transfers,14
txiq_eco,bench_stop_met_transfers_core,4
txiq_eco,bench_stop_met_transfers_orx,4
txiq_eco,bench_stop_met_transfers_tx,6
txiq_eco,bench_stop_transfers,5
txiq_eco,bench_update_cycles,52
txiq_eco,cell_area_um2,462345
txiq_eco,core_area_um2,4.1325e+06
txiq_eco,die_area_um2,4.20083e+06
txiq_eco,excepted_endpoints,873
txiq_eco,exceptions,35
txiq_eco,hold_slack_ns,0.02665
txiq_eco,max_delays_ns,43.401
txiq_eco,period_ns,12.658
txiq_eco,power_mw,65.7792
txiq_eco,setup_slack_ns,0.117056
txiq_eco,synth_cells,49159
txiq_eco,timed_endpoints,21701
txiq_eco,wire_length_um,2.10914e+06
