name,figure,value
gorzowa_cli,bench_shift_end_ns,10228
gorzowa_cli,bench_shift_filled_ns,5228
gorzowa_cli,bench_symbol_cycles,3276
gorzowa_cli,bench_totals_latency_cycles,10
gorzowa_cli,cell_area_um2,10610.8
gorzowa_cli,core_area_um2,38619.4
gorzowa_cli,die_area_um2,39485.4
gorzowa_cli,excepted_endpoints,2154
gorzowa_cli,exceptions,24
gorzowa_cli,hold_slack_ns,0.009263
gorzowa_cli,max_delays_ns,9.8888
gorzowa_cli,period_ns,0.8888
gorzowa_cli,power_mw,88.7202
gorzowa_cli,setup_slack_ns,0
gorzowa_cli,synth_cells,57842
gorzowa_cli,timed_endpoints,48115
gorzowa_cli,wire_length_um,493909
gorzowa_cli_eco,bench_shift_end_ns,10258
gorzowa_cli_eco,bench_shift_filled_ns,5258
gorzowa_cli_eco,bench_symbol_cycles,3276
gorzowa_cli_eco,bench_totals_latency_cycles,10
gorzowa_cli_eco,cell_area_um2,10570.1
gorzowa_cli_eco,core_area_um2,38619.4
gorzowa_cli_eco,die_area_um2,39485.4
gorzowa_cli_eco,excepted_endpoints,1908
gorzowa_cli_eco,exceptions,24
gorzowa_cli_eco,hold_slack_ns,0.010059
gorzowa_cli_eco,max_delays_ns,9.8888
gorzowa_cli_eco,period_ns,0.8888
gorzowa_cli_eco,power_mw,89.496
gorzowa_cli_eco,setup_slack_ns,0
gorzowa_cli_eco,synth_cells,57038
gorzowa_cli_eco,timed_endpoints,47761
gorzowa_cli_eco,wire_length_um,489758
gorzowa_cli_r8,bench_shift_end_ns,10258
gorzowa_cli_r8,bench_shift_filled_ns,5258
gorzowa_cli_r8,bench_symbol_cycles,3276
gorzowa_cli_r8,bench_totals_latency_cycles,10
gorzowa_cli_r8,cell_area_um2,15068.7
gorzowa_cli_r8,core_area_um2,45424.7
gorzowa_cli_r8,die_area_um2,46363.4
gorzowa_cli_r8,excepted_endpoints,1908
gorzowa_cli_r8,exceptions,24
gorzowa_cli_r8,hold_slack_ns,0.004207
gorzowa_cli_r8,max_delays_ns,9.8888
gorzowa_cli_r8,period_ns,0.8888
gorzowa_cli_r8,power_mw,93.5515
gorzowa_cli_r8,setup_slack_ns,0
gorzowa_cli_r8,synth_cells,79791
gorzowa_cli_r8,timed_endpoints,67672
gorzowa_cli_r8,wire_length_um,681562
