name,figure,value
mtt,bench_backlog_miss_rx,32
mtt,bench_backlog_miss_tx,32
mtt,bench_cycles,4630
mtt,bench_hit_latency_rx,5
mtt,bench_hit_latency_tx,5
mtt,bench_hit_refill_worst_rx,10
mtt,bench_hit_refill_worst_tx,10
mtt,bench_hits_per_kcycle,2000
mtt,bench_window_end_ns,4404
mtt,bench_window_start_ns,2404
mtt,cell_area_um2,11837.1
mtt,core_area_um2,41575.7
mtt,die_area_um2,44104.5
mtt,excepted_endpoints,1304
mtt,exceptions,16
mtt,hold_slack_ns,0.004216
mtt,max_delays_ns,1
mtt,period_ns,1
mtt,power_mw,108.37
mtt,setup_slack_ns,0.003373
mtt,synth_cells,68333
mtt,timed_endpoints,60284
mtt,wire_length_um,926845
