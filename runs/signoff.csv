name,figure,value
spc,bench_latency_spread_ns,0.74
spc,bench_output_msps,983.05
spc,cell_area_um2,11618.1
spc,core_area_um2,26707.6
spc,die_area_um2,27462.3
spc,excepted_endpoints,6606
spc,exceptions,14
spc,hold_slack_ns,0.003816
spc,max_delays_ns,0.6
spc,period_ns,0.7407
spc,power_mw,227.105
spc,setup_slack_ns,0.037215
spc,synth_cells,68156
spc,timed_endpoints,61712
spc,wire_length_um,443256
spc6,bench_latency_spread_ns,0.741
spc6,bench_output_msps,983.05
spc6,cell_area_um2,16986.5
spc6,core_area_um2,38220
spc6,die_area_um2,39121.6
spc6,excepted_endpoints,8112
spc6,exceptions,14
spc6,hold_slack_ns,0.003658
spc6,max_delays_ns,0.6
spc6,period_ns,0.7407
spc6,power_mw,328.522
spc6,setup_slack_ns,0.008727
spc6,synth_cells,98256
spc6,timed_endpoints,88656
spc6,wire_length_um,713811
spc_eco1,bench_latency_spread_ns,0.74
spc_eco1,bench_output_msps,983.05
spc_eco1,cell_area_um2,11674.4
spc_eco1,core_area_um2,26707.6
spc_eco1,die_area_um2,27462.3
spc_eco1,excepted_endpoints,6612
spc_eco1,exceptions,14
spc_eco1,hold_slack_ns,0.003813
spc_eco1,max_delays_ns,0.6
spc_eco1,period_ns,0.7407
spc_eco1,power_mw,227.233
spc_eco1,setup_slack_ns,0.037131
spc_eco1,synth_cells,67836
spc_eco1,timed_endpoints,61829
spc_eco1,wire_length_um,449746
