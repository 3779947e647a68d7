name,figure,value
itp,bench_cycles,4337
itp,bench_latency_cycles,5
itp,bench_lookup_rate_pct,100
itp,cell_area_um2,5951.18
itp,core_area_um2,35777.6
itp,die_area_um2,36616.2
itp,excepted_endpoints,972
itp,exceptions,10
itp,hold_slack_ns,0.007727
itp,max_delays_ns,1.176
itp,period_ns,1.176
itp,power_mw,99.7714
itp,setup_slack_ns,0.007478
itp,synth_cells,36207
itp,timed_endpoints,33094
itp,wire_length_um,353741
itp_1ghz,bench_cycles,4490
itp_1ghz,bench_latency_cycles,5
itp_1ghz,bench_lookup_rate_pct,100
itp_1ghz,cell_area_um2,6038.13
itp_1ghz,core_area_um2,35777.6
itp_1ghz,die_area_um2,36616.2
itp_1ghz,excepted_endpoints,972
itp_1ghz,exceptions,10
itp_1ghz,hold_slack_ns,0.00644
itp_1ghz,max_delays_ns,1
itp_1ghz,period_ns,1
itp_1ghz,power_mw,117.508
itp_1ghz,setup_slack_ns,0.007918
itp_1ghz,synth_cells,36253
itp_1ghz,timed_endpoints,33266
itp_1ghz,wire_length_um,344056
itp_fold,bench_cycles,4107
itp_fold,bench_latency_cycles,5
itp_fold,bench_lookup_rate_pct,100
itp_fold,cell_area_um2,5918.23
itp_fold,core_area_um2,35777.6
itp_fold,die_area_um2,36616.2
itp_fold,excepted_endpoints,972
itp_fold,exceptions,10
itp_fold,hold_slack_ns,0.007577
itp_fold,max_delays_ns,1.176
itp_fold,period_ns,1.176
itp_fold,power_mw,99.9511
itp_fold,setup_slack_ns,0.00639
itp_fold,synth_cells,36181
itp_fold,timed_endpoints,33148
itp_fold,wire_length_um,351836
