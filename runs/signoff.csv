name,figure,value
marfa_corr,bench_power_end_ns,205094
marfa_corr,bench_power_start_ns,185805
marfa_corr,bench_replay_cycles,106751
marfa_corr,cell_area_um2,9382.36
marfa_corr,core_area_um2,40020.4
marfa_corr,die_area_um2,41803.1
marfa_corr,excepted_endpoints,240
marfa_corr,exceptions,8
marfa_corr,hold_slack_ns,0.010351
marfa_corr,max_delays_ns,0.47
marfa_corr,multicycles,3
marfa_corr,period_ns,0.941
marfa_corr,power_mw,69.2255
marfa_corr,setup_slack_ns,0.046238
marfa_corr,synth_cells,51126
marfa_corr,timed_endpoints,54518
marfa_corr,wire_length_um,406710
