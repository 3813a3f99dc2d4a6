name,figure,value
bookcache,bench_latency_cycles,5
bookcache,bench_mix_rate,0.9586
bookcache,bench_spread_rate,1
bookcache,cell_area_um2,7139.97
bookcache,core_area_um2,57408.8
bookcache,die_area_um2,58463.2
bookcache,excepted_endpoints,2
bookcache,exceptions,5
bookcache,hold_slack_ns,-0.005083
bookcache,max_delays_ns,1.25
bookcache,period_ns,1.25
bookcache,power_mw,98.3549
bookcache,setup_slack_ns,-0.073038
bookcache,synth_cells,44035
bookcache,timed_endpoints,29839
bookcache,wire_length_um,605300
