name,figure,value
bookcache,bench_chain_mix_rate,0.8239
bookcache,bench_latency_cycles,5
bookcache,bench_mix_rate,0.9586
bookcache,bench_spread_rate,1
bookcache,cell_area_um2,7633.11
bookcache,core_area_um2,57408.8
bookcache,die_area_um2,58463.2
bookcache,excepted_endpoints,2
bookcache,exceptions,4
bookcache,hold_slack_ns,0.009939
bookcache,max_delays_ns,1.25
bookcache,period_ns,1.25
bookcache,power_mw,97.4556
bookcache,setup_slack_ns,0.020841
bookcache,synth_cells,51600
bookcache,timed_endpoints,35869
bookcache,wire_length_um,724811
bookcache_reduced,bench_chain_mix_rate,0.8239
bookcache_reduced,bench_latency_cycles,5
bookcache_reduced,bench_mix_rate,0.9586
bookcache_reduced,bench_spread_rate,1
bookcache_reduced,cell_area_um2,7633.21
bookcache_reduced,core_area_um2,52203.7
bookcache_reduced,die_area_um2,53218.5
bookcache_reduced,excepted_endpoints,2
bookcache_reduced,exceptions,4
bookcache_reduced,hold_slack_ns,0.010144
bookcache_reduced,max_delays_ns,1.25
bookcache_reduced,period_ns,1.25
bookcache_reduced,power_mw,97.4586
bookcache_reduced,setup_slack_ns,0.020873
bookcache_reduced,synth_cells,51600
bookcache_reduced,timed_endpoints,35869
bookcache_reduced,wire_length_um,724755
