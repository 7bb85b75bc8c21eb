name,figure,value
rbf_antenna,bench_cycles_per_sample,9
rbf_antenna,bench_virus_end_ns,16498.5
rbf_antenna,bench_virus_start_ns,13779.2
rbf_antenna,bench_wideband_fixed_latency_cycles,8
rbf_antenna,cell_area_um2,7327.79
rbf_antenna,core_area_um2,18270.5
rbf_antenna,die_area_um2,18895.7
rbf_antenna,excepted_endpoints,0
rbf_antenna,exceptions,2
rbf_antenna,hold_slack_ns,0.007108
rbf_antenna,period_ns,0.90422
rbf_antenna,power_mw,52.8462
rbf_antenna,setup_slack_ns,0.007082
rbf_antenna,synth_cells,52706
rbf_antenna,timed_endpoints,41776
rbf_antenna,wire_length_um,270715
rbf_tx,bench_cycles_per_sample,9
rbf_tx,bench_virus_end_ns,16498.5
rbf_tx,bench_virus_start_ns,13779.2
rbf_tx,bench_wideband_fixed_latency_cycles,8
rbf_tx,cell_area_um2,2962.2
rbf_tx,core_area_um2,96820.4
rbf_tx,die_area_um2,98256.2
rbf_tx,excepted_endpoints,228
rbf_tx,exceptions,10
rbf_tx,hold_slack_ns,0.007002
rbf_tx,max_delays_ns,0.9
rbf_tx,period_ns,0.90422
rbf_tx,power_mw,236.092
rbf_tx,setup_slack_ns,-0.004534
rbf_tx,synth_cells,18751
rbf_tx,timed_endpoints,24051
rbf_tx,wire_length_um,312022
