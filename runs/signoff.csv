name,figure,value
iru,bench_hit_accept_pct,100
iru,bench_miss_interval_cycles,10.82
iru,bench_walk_entries,59
iru,cell_area_um2,17013.4
iru,core_area_um2,60501.2
iru,die_area_um2,61577.8
iru,excepted_endpoints,304
iru,exceptions,10
iru,hold_slack_ns,0.006405
iru,max_delays_ns,1.30425
iru,miss_occupancy_cycles,638.38
iru,period_ns,0.8695
iru,power_mw,115.895
iru,setup_slack_ns,0.057915
iru,synth_cells,87471
iru,timed_endpoints,103024
iru,wire_length_um,895687
