name,figure,value
sakaraha_ecc,bench_decode_latency_cycles,34
sakaraha_ecc,bench_frame_interval_cycles,41.14
sakaraha_ecc,bench_full_load_end_ns,1274
sakaraha_ecc,bench_full_load_start_ns,635
sakaraha_ecc,bench_idle_end_ns,2896
sakaraha_ecc,bench_idle_start_ns,2625
sakaraha_ecc,bench_partial_load_end_ns,2552
sakaraha_ecc,bench_partial_load_start_ns,1958
sakaraha_ecc,cell_area_um2,18511.7
sakaraha_ecc,core_area_um2,43303.9
sakaraha_ecc,die_area_um2,45234.3
sakaraha_ecc,excepted_endpoints,310
sakaraha_ecc,exceptions,20
sakaraha_ecc,hold_slack_ns,0.010914
sakaraha_ecc,max_delays_ns,14.678
sakaraha_ecc,period_ns,0.678
sakaraha_ecc,power_mw,153.801
sakaraha_ecc,setup_slack_ns,0.015024
sakaraha_ecc,synth_cells,103731
sakaraha_ecc,timed_endpoints,77074
sakaraha_ecc,wire_length_um,1.06783e+06
