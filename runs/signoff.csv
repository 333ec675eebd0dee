name,figure,value
mlse_tile,bench_latency_cycles,140
mlse_tile,bench_latency_spread_cycles,0
mlse_tile,bench_symbols_per_56_cycles,768
mlse_tile,cell_area_um2,4228.04
mlse_tile,core_area_um2,6520.18
mlse_tile,die_area_um2,6928.42
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.010331
mlse_tile,period_ns,1.111
mlse_tile,power_mw,7.37541
mlse_tile,setup_slack_ns,0.064287
mlse_tile,synth_cells,18503
mlse_tile,timed_endpoints,34744
mlse_tile,wire_length_um,147233
