name,figure,value
iqmc,bench_tx_latency_cycles,6
iqmc,bench_tx_samples_per_cycle,1
iqmc,cell_area_um2,7250.14
iqmc,core_area_um2,54976.9
iqmc,die_area_um2,55552.9
iqmc,excepted_endpoints,1133
iqmc,exceptions,19
iqmc,hold_slack_ns,0.006421
iqmc,max_delays_ns,8.445
iqmc,multicycles,8
iqmc,period_ns,0.8889
iqmc,power_mw,75.6719
iqmc,setup_slack_ns,0.049451
iqmc,synth_cells,50710
iqmc,timed_endpoints,23661
iqmc,wire_length_um,613664
