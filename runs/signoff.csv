name,figure,value
iru,bench_churn_first_cycles,17
iru,bench_churn_last_cycles,53
iru,bench_churn_last_slots,39
iru,bench_fresh_chain_cycles,17
iru,bench_hit_accept_pct,100
iru,bench_inval_chain_slots,30.12
iru,bench_inval_cycles_per_kill,3.96
iru,bench_inval_extra_kills,0.042
iru,bench_inval_extra_kills_derived,0.147
iru,bench_inval_fixed_cycles,12
iru,bench_inval_host_cycles_per_kill,20.94
iru,bench_inval_host_extra_kills,0.125
iru,bench_inval_host_extra_kills_derived,0.114
iru,bench_inval_other_slots,18.83
iru,bench_inval_page_cycles_per_kill,3.05
iru,bench_inval_s2_cycles_per_kill,3.53
iru,bench_miss_interval_cycles,10.82
iru,bench_reused_chain_cycles,17
iru,bench_reused_chain_cycles_per_kill,2.12
iru,bench_reused_chain_kills,8
iru,bench_steady_miss_interval_cycles,10.87
iru,bench_walk_entries,59
iru,cell_area_um2,17983.9
iru,core_area_um2,60501.2
iru,die_area_um2,61577.8
iru,excepted_endpoints,304
iru,exceptions,10
iru,hold_slack_ns,0.009142
iru,max_delays_ns,1.30425
iru,miss_occupancy_cycles,638.38
iru,period_ns,0.8695
iru,power_mw,115.902
iru,setup_slack_ns,0.025592
iru,synth_cells,91503
iru,timed_endpoints,110756
iru,wire_length_um,990965
