name,figure,value
iru,bench_churn_first_cycles,21
iru,bench_churn_last_cycles,50
iru,bench_churn_last_slots,19
iru,bench_churn_walk_slots,21
iru,bench_fresh_chain_cycles,17
iru,bench_hit_accept_pct,100
iru,bench_inval_backtoback_cycles,422
iru,bench_inval_backtoback_cycles_per_kill,1.8
iru,bench_inval_chain_slots,17.79
iru,bench_inval_cycles_per_kill,2.78
iru,bench_inval_extra_kills,0.021
iru,bench_inval_extra_kills_derived,0.061
iru,bench_inval_fixed_cycles,12
iru,bench_inval_host_cycles_per_kill,25.06
iru,bench_inval_host_extra_kills,0.062
iru,bench_inval_host_extra_kills_derived,0.13
iru,bench_inval_host_walk_cycles_per_kill,16.59
iru,bench_inval_other_slots,7.83
iru,bench_inval_page_cycles_per_kill,1.74
iru,bench_inval_page_walk_cycles_per_kill,1.12
iru,bench_inval_s2_cycles_per_kill,2.2
iru,bench_inval_s2_walk_cycles_per_kill,1.36
iru,bench_inval_walk_cycles_per_kill,1.78
iru,bench_miss_interval_cycles,10.82
iru,bench_miss_interval_inval_cycles,10.91
iru,bench_reused_chain_cycles,17
iru,bench_reused_chain_cycles_per_kill,2.12
iru,bench_reused_chain_kills,8
iru,bench_steady_miss_interval_cycles,10.8
iru,bench_walk_entries,59
iru,cell_area_um2,19157.4
iru,core_area_um2,63556
iru,die_area_um2,64659.3
iru,excepted_endpoints,304
iru,exceptions,10
iru,hold_slack_ns,0.010068
iru,max_delays_ns,1.30425
iru,miss_occupancy_cycles,638.38
iru,period_ns,0.8695
iru,power_mw,106.3
iru,setup_slack_ns,0.099127
iru,synth_cells,85951
iru,timed_endpoints,127856
iru,wire_length_um,1.05354e+06
iru-1150,bench_churn_first_cycles,21
iru-1150,bench_churn_last_cycles,27
iru-1150,bench_churn_last_slots,18
iru-1150,bench_churn_walk_slots,21
iru-1150,bench_fresh_chain_cycles,17
iru-1150,bench_inval_backtoback_cycles,473
iru-1150,bench_inval_backtoback_cycles_per_kill,1.99
iru-1150,bench_inval_chain_slots,17.08
iru-1150,bench_inval_cycles_per_kill,2.74
iru-1150,bench_inval_extra_kills,0.021
iru-1150,bench_inval_extra_kills_derived,0.056
iru-1150,bench_inval_fixed_cycles,12
iru-1150,bench_inval_host_cycles_per_kill,22.12
iru-1150,bench_inval_host_extra_kills,0.062
iru-1150,bench_inval_host_extra_kills_derived,0.105
iru-1150,bench_inval_host_walk_cycles_per_kill,13.65
iru-1150,bench_inval_other_slots,7.21
iru-1150,bench_inval_page_cycles_per_kill,1.9
iru-1150,bench_inval_page_walk_cycles_per_kill,1.25
iru-1150,bench_inval_s2_cycles_per_kill,2.13
iru-1150,bench_inval_s2_walk_cycles_per_kill,1.32
iru-1150,bench_inval_walk_cycles_per_kill,1.73
iru-1150,bench_reused_chain_cycles,17
iru-1150,bench_reused_chain_cycles_per_kill,2.12
iru-1150,bench_reused_chain_kills,8
iru-1150,bench_steady_miss_interval_cycles,10.83
iru-1150,cell_area_um2,19089.4
iru-1150,core_area_um2,63681.5
iru-1150,die_area_um2,64785.8
iru-1150,excepted_endpoints,304
iru-1150,exceptions,10
iru-1150,hold_slack_ns,0.010079
iru-1150,max_delays_ns,1.30425
iru-1150,period_ns,0.8695
iru-1150,setup_slack_ns,0.084391
iru-1150,synth_cells,86761
iru-1150,timed_endpoints,127614
iru-1150,wire_length_um,1.01433e+06
iru-1250,bench_churn_first_cycles,21
iru-1250,bench_churn_last_cycles,61
iru-1250,bench_churn_last_slots,18
iru-1250,bench_churn_walk_slots,21
iru-1250,bench_fresh_chain_cycles,17
iru-1250,bench_inval_backtoback_cycles,432
iru-1250,bench_inval_backtoback_cycles_per_kill,1.77
iru-1250,bench_inval_chain_slots,16.38
iru-1250,bench_inval_cycles_per_kill,2.55
iru-1250,bench_inval_extra_kills,0.146
iru-1250,bench_inval_extra_kills_derived,0.048
iru-1250,bench_inval_fixed_cycles,12
iru-1250,bench_inval_host_cycles_per_kill,17.43
iru-1250,bench_inval_host_extra_kills,0.438
iru-1250,bench_inval_host_extra_kills_derived,0.118
iru-1250,bench_inval_host_walk_cycles_per_kill,11.17
iru-1250,bench_inval_other_slots,6.12
iru-1250,bench_inval_page_cycles_per_kill,1.74
iru-1250,bench_inval_page_walk_cycles_per_kill,1.14
iru-1250,bench_inval_s2_cycles_per_kill,1.91
iru-1250,bench_inval_s2_walk_cycles_per_kill,1.09
iru-1250,bench_inval_walk_cycles_per_kill,1.58
iru-1250,bench_reused_chain_cycles,17
iru-1250,bench_reused_chain_cycles_per_kill,2.12
iru-1250,bench_reused_chain_kills,8
iru-1250,bench_steady_miss_interval_cycles,10.81
iru-1250,cell_area_um2,19089.4
iru-1250,core_area_um2,63681.5
iru-1250,die_area_um2,64785.8
iru-1250,hold_slack_ns,0.010079
iru-1250,period_ns,0.8
iru-1250,setup_slack_ns,0.019903
iru-1250,synth_cells,86761
iru-1250,wire_length_um,1.01433e+06
