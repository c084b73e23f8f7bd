name,figure,value
tic_bank,bench_fetch_latency_cycles,7
tic_bank,bench_hit_gbps,34.15
tic_bank,bench_miss_request_cycles,2
tic_bank,bench_snoop_latency_cycles,6
tic_bank,bench_sweep_cycles,37
tic_bank,cell_area_um2,2885.91
tic_bank,core_area_um2,11252.1
tic_bank,die_area_um2,11483.9
tic_bank,excepted_endpoints,0
tic_bank,exceptions,2
tic_bank,hold_slack_ns,0.005632
tic_bank,period_ns,0.937
tic_bank,power_mw,65.1775
tic_bank,setup_slack_ns,0.002103
tic_bank,synth_cells,17374
tic_bank,timed_endpoints,14318
tic_bank,wire_length_um,197010
tic_bank_eco,bench_fetch_latency_cycles,7
tic_bank_eco,bench_hit_gbps,34.15
tic_bank_eco,bench_miss_request_cycles,2
tic_bank_eco,bench_snoop_latency_cycles,6
tic_bank_eco,bench_sweep_cycles,37
tic_bank_eco,cell_area_um2,2889.04
tic_bank_eco,core_area_um2,11252.1
tic_bank_eco,die_area_um2,11483.9
tic_bank_eco,eco_changed_pct,0.970584
tic_bank_eco,excepted_endpoints,0
tic_bank_eco,exceptions,2
tic_bank_eco,hold_slack_ns,0.005059
tic_bank_eco,period_ns,0.937
tic_bank_eco,power_mw,65.1773
tic_bank_eco,setup_slack_ns,0.001826
tic_bank_eco,synth_cells,17727
tic_bank_eco,timed_endpoints,14318
tic_bank_eco,wire_length_um,197405
tic_icache,bench_fetch_latency_cycles,7
tic_icache,bench_hit_gbps,34.15
tic_icache,bench_miss_request_cycles,2
tic_icache,bench_snoop_latency_cycles,6
tic_icache,bench_sweep_cycles,37
tic_icache,cell_area_um2,2960.37
tic_icache,core_area_um2,114065
tic_icache,die_area_um2,115559
tic_icache,excepted_endpoints,136
tic_icache,exceptions,7
tic_icache,hold_slack_ns,0.005636
tic_icache,max_delays_ns,0.937
tic_icache,period_ns,0.937
tic_icache,power_mw,149.355
tic_icache,setup_slack_ns,0.001804
tic_icache,synth_cells,11472
tic_icache,timed_endpoints,20516
tic_icache,wire_length_um,777253
tic_icache_eco,bench_fetch_latency_cycles,7
tic_icache_eco,bench_hit_gbps,34.15
tic_icache_eco,bench_miss_request_cycles,2
tic_icache_eco,bench_snoop_latency_cycles,6
tic_icache_eco,bench_sweep_cycles,37
tic_icache_eco,cell_area_um2,2960.37
tic_icache_eco,core_area_um2,114065
tic_icache_eco,die_area_um2,115559
tic_icache_eco,excepted_endpoints,136
tic_icache_eco,exceptions,7
tic_icache_eco,hold_slack_ns,0.005636
tic_icache_eco,max_delays_ns,0.937
tic_icache_eco,period_ns,0.937
tic_icache_eco,power_mw,149.355
tic_icache_eco,setup_slack_ns,0.001808
tic_icache_eco,synth_cells,11472
tic_icache_eco,timed_endpoints,20516
tic_icache_eco,wire_length_um,777253
