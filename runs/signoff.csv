name,figure,value
mlse_tile,bench_latency_cycles,140
mlse_tile,bench_latency_spread_cycles,0
mlse_tile,bench_symbols_per_56_cycles,768
mlse_tile,cell_area_um2,4413.44
mlse_tile,core_area_um2,6520.18
mlse_tile,die_area_um2,6928.42
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.010112
mlse_tile,period_ns,1
mlse_tile,power_mw,6.87847
mlse_tile,setup_slack_ns,0.035794
mlse_tile,synth_cells,19432
mlse_tile,timed_endpoints,34860
mlse_tile,wire_length_um,179220
mlse_top,bench_latency_cycles,140
mlse_top,bench_latency_spread_cycles,0
mlse_top,bench_symbols_per_56_cycles,768
mlse_top,cell_area_um2,469.505
mlse_top,core_area_um2,8315.03
mlse_top,die_area_um2,126038
mlse_top,excepted_endpoints,0
mlse_top,exceptions,1
mlse_top,hold_slack_ns,0.006575
mlse_top,latency_change_between_runs,0
mlse_top,period_ns,1
mlse_top,power_mw,112.898
mlse_top,setup_slack_ns,0.105958
mlse_top,synth_cells,1165
mlse_top,timed_endpoints,13182
mlse_top,wire_length_um,80096.9
mlse_top_eco,bench_latency_cycles,140
mlse_top_eco,bench_latency_spread_cycles,0
mlse_top_eco,bench_symbols_per_56_cycles,768
mlse_top_eco,cell_area_um2,469.505
mlse_top_eco,core_area_um2,8315.03
mlse_top_eco,die_area_um2,126038
mlse_top_eco,excepted_endpoints,0
mlse_top_eco,exceptions,1
mlse_top_eco,hold_slack_ns,0.006299
mlse_top_eco,latency_change_between_runs,0
mlse_top_eco,period_ns,1
mlse_top_eco,power_mw,112.898
mlse_top_eco,setup_slack_ns,0.10599
mlse_top_eco,synth_cells,1169
mlse_top_eco,timed_endpoints,13182
mlse_top_eco,wire_length_um,80522.2
