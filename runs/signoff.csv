name,figure,value
marfa_corr,bench_power_end_ns,205094
marfa_corr,bench_power_start_ns,185805
marfa_corr,bench_replay_cycles,106751
marfa_corr,cell_area_um2,9424.38
marfa_corr,core_area_um2,40020.4
marfa_corr,die_area_um2,41803.1
marfa_corr,excepted_endpoints,240
marfa_corr,exceptions,8
marfa_corr,hold_slack_ns,0.010429
marfa_corr,max_delays_ns,0.47
marfa_corr,multicycles,3
marfa_corr,period_ns,0.941
marfa_corr,power_mw,69.2424
marfa_corr,setup_slack_ns,0.07148
marfa_corr,synth_cells,51213
marfa_corr,timed_endpoints,54518
marfa_corr,wire_length_um,396008
marfa_corr_1g25,bench_power_end_ns,174363
marfa_corr_1g25,bench_power_start_ns,157964
marfa_corr_1g25,bench_replay_cycles,106751
marfa_corr_1g25,cell_area_um2,9502.91
marfa_corr_1g25,core_area_um2,40020.4
marfa_corr_1g25,die_area_um2,41803.1
marfa_corr_1g25,excepted_endpoints,240
marfa_corr_1g25,exceptions,8
marfa_corr_1g25,hold_slack_ns,0.010148
marfa_corr_1g25,max_delays_ns,0.47
marfa_corr_1g25,multicycles,3
marfa_corr_1g25,period_ns,0.8
marfa_corr_1g25,power_mw,81.0312
marfa_corr_1g25,setup_slack_ns,0.039078
marfa_corr_1g25,synth_cells,51818
marfa_corr_1g25,timed_endpoints,54518
marfa_corr_1g25,wire_length_um,402429
marfa_corr_l8,bench_power_end_ns,206468
marfa_corr_l8,bench_power_start_ns,187179
marfa_corr_l8,bench_replay_cycles,106807
marfa_corr_l8,cell_area_um2,11724.2
marfa_corr_l8,core_area_um2,44231.6
marfa_corr_l8,die_area_um2,46104.9
marfa_corr_l8,excepted_endpoints,240
marfa_corr_l8,exceptions,8
marfa_corr_l8,hold_slack_ns,0.00762
marfa_corr_l8,max_delays_ns,0.47
marfa_corr_l8,multicycles,3
marfa_corr_l8,period_ns,0.941
marfa_corr_l8,power_mw,72.756
marfa_corr_l8,setup_slack_ns,0.053807
marfa_corr_l8,synth_cells,63733
marfa_corr_l8,timed_endpoints,67598
marfa_corr_l8,wire_length_um,472657
