name,figure,value
sakaraha_ecc,bench_decode_latency_cycles,37
sakaraha_ecc,bench_frame_interval_cycles,41.36
sakaraha_ecc,bench_full_load_end_ns,1278
sakaraha_ecc,bench_full_load_start_ns,635
sakaraha_ecc,bench_idle_end_ns,2898
sakaraha_ecc,bench_idle_start_ns,2627
sakaraha_ecc,bench_partial_load_end_ns,2554
sakaraha_ecc,bench_partial_load_start_ns,1960
sakaraha_ecc,cell_area_um2,18342.4
sakaraha_ecc,core_area_um2,43303.9
sakaraha_ecc,die_area_um2,45234.3
sakaraha_ecc,excepted_endpoints,310
sakaraha_ecc,exceptions,20
sakaraha_ecc,hold_slack_ns,0.012948
sakaraha_ecc,max_delays_ns,14.678
sakaraha_ecc,period_ns,0.678
sakaraha_ecc,power_mw,153.887
sakaraha_ecc,setup_slack_ns,0.015882
sakaraha_ecc,synth_cells,103495
sakaraha_ecc,timed_endpoints,77506
sakaraha_ecc,wire_length_um,899867
