name,figure,value
sourwood_xse,bench_beat_interval_cycles,1
sourwood_xse,bench_coef_per_kcycle,15848
sourwood_xse,bench_fill_latency_cycles,20
sourwood_xse,bench_luma_heavy_coef_per_kcycle,12929
sourwood_xse,bench_uneven_coef_per_kcycle,13609
sourwood_xse,cell_area_um2,11552.5
sourwood_xse,core_area_um2,52636.5
sourwood_xse,die_area_um2,54678.4
sourwood_xse,excepted_endpoints,1882
sourwood_xse,exceptions,6
sourwood_xse,hold_slack_ns,0.015242
sourwood_xse,max_delays_ns,11.111
sourwood_xse,period_ns,1.111
sourwood_xse,power_mw,111.614
sourwood_xse,setup_slack_ns,0.145824
sourwood_xse,synth_cells,51050
sourwood_xse,timed_endpoints,80550
sourwood_xse,wire_length_um,634897
sourwood_xse-1v1,bench_beat_interval_cycles,1
sourwood_xse-1v1,bench_coef_per_kcycle,15848
sourwood_xse-1v1,bench_fill_latency_cycles,20
sourwood_xse-1v1,bench_luma_heavy_coef_per_kcycle,12929
sourwood_xse-1v1,bench_uneven_coef_per_kcycle,13609
sourwood_xse-1v1,cell_area_um2,12040.9
sourwood_xse-1v1,core_area_um2,52636.5
sourwood_xse-1v1,die_area_um2,54678.4
sourwood_xse-1v1,excepted_endpoints,1870
sourwood_xse-1v1,exceptions,6
sourwood_xse-1v1,hold_slack_ns,0.013014
sourwood_xse-1v1,max_delays_ns,11.111
sourwood_xse-1v1,period_ns,1.111
sourwood_xse-1v1,power_mw,113.288
sourwood_xse-1v1,setup_slack_ns,0.071566
sourwood_xse-1v1,synth_cells,53280
sourwood_xse-1v1,timed_endpoints,80222
sourwood_xse-1v1,wire_length_um,607667
sourwood_xse-1v5,bench_beat_interval_cycles,1
sourwood_xse-1v5,bench_coef_per_kcycle,15848
sourwood_xse-1v5,bench_fill_latency_cycles,20
sourwood_xse-1v5,bench_luma_heavy_coef_per_kcycle,12929
sourwood_xse-1v5,bench_uneven_coef_per_kcycle,13609
sourwood_xse-1v5,cell_area_um2,11224.7
sourwood_xse-1v5,core_area_um2,52636.5
sourwood_xse-1v5,die_area_um2,54678.4
sourwood_xse-1v5,excepted_endpoints,1880
sourwood_xse-1v5,exceptions,6
sourwood_xse-1v5,hold_slack_ns,0.013708
sourwood_xse-1v5,max_delays_ns,11.111
sourwood_xse-1v5,period_ns,1.111
sourwood_xse-1v5,power_mw,111.797
sourwood_xse-1v5,setup_slack_ns,0.080951
sourwood_xse-1v5,synth_cells,51256
sourwood_xse-1v5,timed_endpoints,80546
sourwood_xse-1v5,wire_length_um,617144
sourwood_xse_1ghz,bench_beat_interval_cycles,1
sourwood_xse_1ghz,bench_coef_per_kcycle,15848
sourwood_xse_1ghz,bench_fill_latency_cycles,20
sourwood_xse_1ghz,bench_luma_heavy_coef_per_kcycle,12929
sourwood_xse_1ghz,bench_uneven_coef_per_kcycle,13609
sourwood_xse_1ghz,cell_area_um2,11552.5
sourwood_xse_1ghz,core_area_um2,52636.5
sourwood_xse_1ghz,die_area_um2,54678.4
sourwood_xse_1ghz,excepted_endpoints,1882
sourwood_xse_1ghz,exceptions,6
sourwood_xse_1ghz,hold_slack_ns,0.015242
sourwood_xse_1ghz,max_delays_ns,11
sourwood_xse_1ghz,period_ns,1
sourwood_xse_1ghz,power_mw,118.49
sourwood_xse_1ghz,setup_slack_ns,0.034824
sourwood_xse_1ghz,synth_cells,51050
sourwood_xse_1ghz,timed_endpoints,80550
sourwood_xse_1ghz,wire_length_um,634897
