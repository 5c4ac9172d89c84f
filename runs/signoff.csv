name,figure,value
mtt,bench_cycles,4635
mtt,bench_hit_latency_rx,5
mtt,bench_hit_latency_tx,5
mtt,bench_hits_per_kcycle,2000
mtt,bench_window_end_ns,4409
mtt,bench_window_start_ns,2409
mtt,cell_area_um2,11818.6
mtt,core_area_um2,41575.7
mtt,die_area_um2,44104.5
mtt,excepted_endpoints,1288
mtt,exceptions,16
mtt,hold_slack_ns,0.002034
mtt,max_delays_ns,1
mtt,period_ns,1
mtt,power_mw,108.131
mtt,setup_slack_ns,0.003497
mtt,synth_cells,68376
mtt,timed_endpoints,60096
mtt,wire_length_um,932049
