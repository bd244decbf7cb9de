name,figure,value
fcu,bench_back_to_back_latency_cycles,14
fcu,bench_bank_busy_pct,100
fcu,bench_culled_ids_per_cycle,63.99
fcu,bench_latency_cycles,14
fcu,bench_one_bank_latency_cycles,14
fcu,bench_workload_ids_per_cycle,64
fcu,cell_area_um2,22373.2
fcu,core_area_um2,137923
fcu,die_area_um2,138266
fcu,hold_slack_ns,0.009344
fcu,period_ns,0.7407
fcu,power_mw,129.508
fcu,setup_slack_ns,0.011268
fcu,synth_cells,86804
fcu,wire_length_um,1.57602e+06
fcu_tile,bench_back_to_back_latency_cycles,14
fcu_tile,bench_bank_busy_pct,100
fcu_tile,bench_culled_ids_per_cycle,63.99
fcu_tile,bench_latency_cycles,14
fcu_tile,bench_one_bank_latency_cycles,14
fcu_tile,bench_workload_ids_per_cycle,64
fcu_tile,cell_area_um2,7004.61
fcu_tile,core_area_um2,9579.64
fcu_tile,die_area_um2,9853.75
fcu_tile,excepted_endpoints,0
fcu_tile,exceptions,4
fcu_tile,hold_slack_ns,0.00926
fcu_tile,period_ns,0.7407
fcu_tile,power_mw,24.5334
fcu_tile,setup_slack_ns,0.006186
fcu_tile,synth_cells,36301
fcu_tile,timed_endpoints,34722
fcu_tile,wire_length_um,370658
