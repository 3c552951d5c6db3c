name,figure,value
fennec_l2s,bench_hit_latency_cycles,9
fennec_l2s,bench_hits_per_cycle,0.999
fennec_l2s,cell_area_um2,7309.8
fennec_l2s,core_area_um2,71157.2
fennec_l2s,die_area_um2,73544.6
fennec_l2s,excepted_endpoints,472
fennec_l2s,exceptions,15
fennec_l2s,hold_slack_ns,0.010039
fennec_l2s,max_delays_ns,1.25
fennec_l2s,period_ns,1.25
fennec_l2s,power_mw,143.734
fennec_l2s,setup_slack_ns,0.105051
fennec_l2s,synth_cells,37685
fennec_l2s,timed_endpoints,53754
fennec_l2s,wire_length_um,935686
fennec_l2s_1g,bench_hit_latency_cycles,9
fennec_l2s_1g,bench_hits_per_cycle,0.999
fennec_l2s_1g,cell_area_um2,7341.09
fennec_l2s_1g,core_area_um2,71157.2
fennec_l2s_1g,die_area_um2,73544.6
fennec_l2s_1g,excepted_endpoints,472
fennec_l2s_1g,exceptions,15
fennec_l2s_1g,hold_slack_ns,0.009323
fennec_l2s_1g,max_delays_ns,1
fennec_l2s_1g,period_ns,1
fennec_l2s_1g,power_mw,179.492
fennec_l2s_1g,setup_slack_ns,0.030334
fennec_l2s_1g,synth_cells,38369
fennec_l2s_1g,timed_endpoints,53754
fennec_l2s_1g,wire_length_um,957234
fennec_l2s_1g_b0,b0_nets_rerouted,1331
fennec_l2s_1g_b0,bench_hit_latency_cycles,9
fennec_l2s_1g_b0,bench_hits_per_cycle,0.999
fennec_l2s_1g_b0,cell_area_um2,7504.73
fennec_l2s_1g_b0,core_area_um2,71157.2
fennec_l2s_1g_b0,die_area_um2,73544.6
fennec_l2s_1g_b0,excepted_endpoints,552
fennec_l2s_1g_b0,exceptions,15
fennec_l2s_1g_b0,hold_slack_ns,0.009367
fennec_l2s_1g_b0,max_delays_ns,1
fennec_l2s_1g_b0,period_ns,1
fennec_l2s_1g_b0,power_mw,179.611
fennec_l2s_1g_b0,setup_slack_ns,0.026546
fennec_l2s_1g_b0,synth_cells,38725
fennec_l2s_1g_b0,timed_endpoints,54074
fennec_l2s_1g_b0,wire_length_um,970263
fennec_l2s_1g_b1,bench_hit_latency_cycles,9
fennec_l2s_1g_b1,bench_hits_per_cycle,0.999
fennec_l2s_1g_b1,cell_area_um2,7504.73
fennec_l2s_1g_b1,core_area_um2,71157.2
fennec_l2s_1g_b1,die_area_um2,73544.6
fennec_l2s_1g_b1,excepted_endpoints,556
fennec_l2s_1g_b1,exceptions,15
fennec_l2s_1g_b1,hold_slack_ns,0.01074
fennec_l2s_1g_b1,max_delays_ns,1
fennec_l2s_1g_b1,period_ns,1
fennec_l2s_1g_b1,power_mw,179.616
fennec_l2s_1g_b1,setup_slack_ns,0.028867
fennec_l2s_1g_b1,synth_cells,38679
fennec_l2s_1g_b1,timed_endpoints,54086
fennec_l2s_1g_b1,wire_length_um,970833
fennec_l2s_1g_c0,bench_hit_latency_cycles,9
fennec_l2s_1g_c0,bench_hits_per_cycle,0.999
fennec_l2s_1g_c0,cell_area_um2,7530.88
fennec_l2s_1g_c0,core_area_um2,71157.2
fennec_l2s_1g_c0,die_area_um2,73544.6
fennec_l2s_1g_c0,excepted_endpoints,560
fennec_l2s_1g_c0,exceptions,15
fennec_l2s_1g_c0,hold_slack_ns,0.011845
fennec_l2s_1g_c0,max_delays_ns,1
fennec_l2s_1g_c0,period_ns,1
fennec_l2s_1g_c0,power_mw,179.734
fennec_l2s_1g_c0,setup_slack_ns,0.017308
fennec_l2s_1g_c0,synth_cells,39383
fennec_l2s_1g_c0,timed_endpoints,54114
fennec_l2s_1g_c0,wire_length_um,937780
fennec_l2s_b0,b0_nets_rerouted,1200
fennec_l2s_b0,bench_hit_latency_cycles,9
fennec_l2s_b0,bench_hits_per_cycle,0.999
fennec_l2s_b0,cell_area_um2,8019.39
fennec_l2s_b0,core_area_um2,71157.2
fennec_l2s_b0,die_area_um2,73544.6
fennec_l2s_b0,excepted_endpoints,552
fennec_l2s_b0,exceptions,15
fennec_l2s_b0,hold_slack_ns,0.011375
fennec_l2s_b0,max_delays_ns,1.25
fennec_l2s_b0,period_ns,1.25
fennec_l2s_b0,power_mw,144.204
fennec_l2s_b0,setup_slack_ns,0.032795
fennec_l2s_b0,synth_cells,38700
fennec_l2s_b0,timed_endpoints,54074
fennec_l2s_b0,wire_length_um,958490
fennec_l2s_b1,bench_hit_latency_cycles,9
fennec_l2s_b1,bench_hits_per_cycle,0.999
fennec_l2s_b1,cell_area_um2,8019.39
fennec_l2s_b1,core_area_um2,71157.2
fennec_l2s_b1,die_area_um2,73544.6
fennec_l2s_b1,excepted_endpoints,556
fennec_l2s_b1,exceptions,15
fennec_l2s_b1,hold_slack_ns,0.011376
fennec_l2s_b1,max_delays_ns,1.25
fennec_l2s_b1,period_ns,1.25
fennec_l2s_b1,power_mw,144.206
fennec_l2s_b1,setup_slack_ns,0.032153
fennec_l2s_b1,synth_cells,38697
fennec_l2s_b1,timed_endpoints,54086
fennec_l2s_b1,wire_length_um,959138
fennec_l2s_c0,bench_hit_latency_cycles,9
fennec_l2s_c0,bench_hits_per_cycle,0.999
fennec_l2s_c0,cell_area_um2,7640.55
fennec_l2s_c0,core_area_um2,71157.2
fennec_l2s_c0,die_area_um2,73544.6
fennec_l2s_c0,excepted_endpoints,560
fennec_l2s_c0,exceptions,15
fennec_l2s_c0,hold_slack_ns,0.012129
fennec_l2s_c0,max_delays_ns,1.25
fennec_l2s_c0,period_ns,1.25
fennec_l2s_c0,power_mw,144.033
fennec_l2s_c0,setup_slack_ns,0.095957
fennec_l2s_c0,synth_cells,39947
fennec_l2s_c0,timed_endpoints,54114
fennec_l2s_c0,wire_length_um,928897
fennec_l2s_eco,bench_hit_latency_cycles,9
fennec_l2s_eco,bench_hits_per_cycle,0.999
fennec_l2s_eco,cell_area_um2,7854.76
fennec_l2s_eco,core_area_um2,71157.2
fennec_l2s_eco,die_area_um2,73544.6
fennec_l2s_eco,eco_cells_changed,19252
fennec_l2s_eco,eco_nets_rerouted,32082
fennec_l2s_eco,excepted_endpoints,472
fennec_l2s_eco,exceptions,15
fennec_l2s_eco,hold_slack_ns,0.012432
fennec_l2s_eco,max_delays_ns,1.25
fennec_l2s_eco,period_ns,1.25
fennec_l2s_eco,power_mw,144.109
fennec_l2s_eco,setup_slack_ns,0.032839
fennec_l2s_eco,synth_cells,37685
fennec_l2s_eco,timed_endpoints,53754
fennec_l2s_eco,wire_length_um,943548
