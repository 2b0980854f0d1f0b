name,figure,value
txiq,bench_idle_end_ns,245600
txiq,bench_idle_start_ns,139190
txiq,bench_image_rejection_chain0_centi_db,5614
txiq,bench_image_rejection_chain1_centi_db,5999
txiq,bench_load_end_ns,503296
txiq,bench_load_start_ns,156296
txiq,bench_stop_cycles,45905
txiq,bench_stop_transfers,5
txiq,bench_update_cycles,52
txiq,cell_area_um2,576463
txiq,core_area_um2,4.36222e+06
txiq,die_area_um2,4.43243e+06
txiq,excepted_endpoints,893
txiq,exceptions,39
txiq,hold_slack_ns,-0.810093
txiq,max_delays_ns,43.401
txiq,period_ns,12.658
txiq,setup_slack_ns,0.485908
txiq,synth_cells,88961
txiq,timed_endpoints,20491
txiq,wire_length_um,2.77126e+06
