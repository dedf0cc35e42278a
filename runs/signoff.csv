name,figure,value
iqmc,bench_tx_latency_cycles,6
iqmc,bench_tx_samples_per_cycle,1
iqmc,cell_area_um2,9032.53
iqmc,core_area_um2,59989.3
iqmc,die_area_um2,60569.6
iqmc,excepted_endpoints,1121
iqmc,exceptions,19
iqmc,hold_slack_ns,6.8e-05
iqmc,max_delays_ns,8.445
iqmc,multicycles,8
iqmc,period_ns,0.8889
iqmc,power_mw,84.9241
iqmc,setup_slack_ns,0.012699
iqmc,synth_cells,64722
iqmc,timed_endpoints,23777
iqmc,wire_length_um,715180
