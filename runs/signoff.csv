name,figure,value
sourwood_xse,bench_beat_interval_cycles,1
sourwood_xse,bench_coef_per_kcycle,13690
sourwood_xse,bench_fill_latency_cycles,20
sourwood_xse,bench_luma_heavy_coef_per_kcycle,12327
sourwood_xse,cell_area_um2,10240.8
sourwood_xse,core_area_um2,50737.1
sourwood_xse,die_area_um2,52742.1
sourwood_xse,excepted_endpoints,1828
sourwood_xse,exceptions,6
sourwood_xse,hold_slack_ns,0.007984
sourwood_xse,max_delays_ns,11.111
sourwood_xse,period_ns,1.111
sourwood_xse,power_mw,111.441
sourwood_xse,setup_slack_ns,0.067076
sourwood_xse,synth_cells,49340
sourwood_xse,timed_endpoints,68230
sourwood_xse,wire_length_um,564304
