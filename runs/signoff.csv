name,figure,value
swz_tile,bench_latency_cycles,8
swz_tile,bench_steady_end_ns,9997.9
swz_tile,bench_steady_start_ns,8220.1
swz_tile,bench_tile_rate_pct,100
swz_tile,cell_area_um2,4066.29
swz_tile,core_area_um2,7672.58
swz_tile,die_area_um2,8062.16
swz_tile,excepted_endpoints,4816
swz_tile,exceptions,11
swz_tile,hold_slack_ns,0.004075
swz_tile,max_delays_ns,0.8889
swz_tile,period_ns,0.8889
swz_tile,power_mw,3.70626
swz_tile,setup_slack_ns,0.001906
swz_tile,synth_cells,20639
swz_tile,timed_endpoints,25220
swz_tile,wire_length_um,209965
swz_top,bench_latency_cycles,8
swz_top,bench_steady_end_ns,9997.9
swz_top,bench_steady_start_ns,8220.1
swz_top,bench_tile_rate_pct,100
swz_top,cell_area_um2,10889.4
swz_top,core_area_um2,151861
swz_top,die_area_um2,153500
swz_top,excepted_endpoints,376
swz_top,exceptions,17
swz_top,hold_slack_ns,0.000863
swz_top,max_delays_ns,0.8889
swz_top,period_ns,0.8889
swz_top,power_mw,56.5103
swz_top,setup_slack_ns,-0.016732
swz_top,synth_cells,15420
swz_top,timed_endpoints,74140
swz_top,wire_length_um,2.96691e+06
