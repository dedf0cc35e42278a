name,figure,value
iqmc,bench_tx_latency_cycles,6
iqmc,bench_tx_samples_per_cycle,1
iqmc,cell_area_um2,9106.45
iqmc,core_area_um2,59989.3
iqmc,die_area_um2,60569.6
iqmc,excepted_endpoints,1121
iqmc,exceptions,19
iqmc,hold_slack_ns,0.006168
iqmc,max_delays_ns,8.445
iqmc,multicycles,8
iqmc,period_ns,0.8889
iqmc,power_mw,84.8383
iqmc,setup_slack_ns,0.024392
iqmc,synth_cells,65528
iqmc,timed_endpoints,23757
iqmc,wire_length_um,718031
