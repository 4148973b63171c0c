name,figure,value
mtt,bench_busy_end_ns,5027.3
mtt,bench_busy_start_ns,2268.18
mtt,bench_hit_latency_cycles,21
mtt,bench_idle_end_ns,5619.7
mtt,bench_idle_start_ns,5073.7
mtt,bench_pages_per_cycle,0.9904
mtt,bench_random_hit_pages_per_cycle,0.6889
mtt,bench_single_bank_pages_per_cycle,0.6957
mtt,cell_area_um2,2042.26
mtt,core_area_um2,73662
mtt,die_area_um2,73878.4
mtt,excepted_endpoints,336
mtt,exceptions,8
mtt,hold_slack_ns,0.00349
mtt,max_delays_ns,0.909
mtt,period_ns,0.909
mtt,power_mw,136.569
mtt,setup_slack_ns,0.000668
mtt,synth_cells,7683
mtt,timed_endpoints,12500
mtt,wire_length_um,426252
mtt_bank,bench_busy_end_ns,5027.3
mtt_bank,bench_busy_start_ns,2268.18
mtt_bank,bench_hit_latency_cycles,21
mtt_bank,bench_idle_end_ns,5619.7
mtt_bank,bench_idle_start_ns,5073.7
mtt_bank,bench_pages_per_cycle,0.9904
mtt_bank,bench_random_hit_pages_per_cycle,0.6889
mtt_bank,bench_single_bank_pages_per_cycle,0.6957
mtt_bank,cell_area_um2,3249.81
mtt_bank,core_area_um2,9931.08
mtt_bank,die_area_um2,9980.24
mtt_bank,excepted_endpoints,0
mtt_bank,exceptions,2
mtt_bank,hold_slack_ns,0.007167
mtt_bank,period_ns,0.909
mtt_bank,power_mw,23.5529
mtt_bank,setup_slack_ns,0.011049
mtt_bank,synth_cells,13514
mtt_bank,timed_endpoints,20370
mtt_bank,wire_length_um,186672
mtt_walker,bench_busy_end_ns,5027.3
mtt_walker,bench_busy_start_ns,2268.18
mtt_walker,bench_hit_latency_cycles,21
mtt_walker,bench_idle_end_ns,5619.7
mtt_walker,bench_idle_start_ns,5073.7
mtt_walker,bench_pages_per_cycle,0.9904
mtt_walker,bench_random_hit_pages_per_cycle,0.6889
mtt_walker,bench_single_bank_pages_per_cycle,0.6957
mtt_walker,cell_area_um2,9784.96
mtt_walker,core_area_um2,19809.8
mtt_walker,die_area_um2,19871.1
mtt_walker,excepted_endpoints,0
mtt_walker,exceptions,2
mtt_walker,hold_slack_ns,0.005852
mtt_walker,period_ns,0.909
mtt_walker,power_mw,36.3498
mtt_walker,setup_slack_ns,0.01429
mtt_walker,synth_cells,57326
mtt_walker,timed_endpoints,41392
mtt_walker,wire_length_um,573230
