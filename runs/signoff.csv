name,figure,value
rbf_antenna,bench_cycles_per_sample,9
rbf_antenna,bench_virus_end_ns,15554.7
rbf_antenna,bench_virus_start_ns,12837.3
rbf_antenna,bench_wideband_fixed_latency_cycles,8
rbf_antenna,cell_area_um2,7266.29
rbf_antenna,core_area_um2,18270.5
rbf_antenna,die_area_um2,18895.7
rbf_antenna,excepted_endpoints,0
rbf_antenna,exceptions,1
rbf_antenna,hold_slack_ns,0.00949
rbf_antenna,period_ns,0.90422
rbf_antenna,power_mw,52.522
rbf_antenna,setup_slack_ns,0.022864
rbf_antenna,synth_cells,52143
rbf_antenna,timed_endpoints,35778
rbf_antenna,wire_length_um,265661
rbf_tx,bench_cycles_per_sample,9
rbf_tx,bench_virus_end_ns,15554.7
rbf_tx,bench_virus_start_ns,12837.3
rbf_tx,bench_wideband_fixed_latency_cycles,8
rbf_tx,cell_area_um2,3021.05
rbf_tx,core_area_um2,96820.4
rbf_tx,die_area_um2,98256.2
rbf_tx,excepted_endpoints,222
rbf_tx,exceptions,9
rbf_tx,hold_slack_ns,0.008538
rbf_tx,max_delays_ns,0.9
rbf_tx,period_ns,0.90422
rbf_tx,power_mw,235.543
rbf_tx,setup_slack_ns,-0.021459
rbf_tx,synth_cells,18968
rbf_tx,timed_endpoints,21042
rbf_tx,wire_length_um,313468
