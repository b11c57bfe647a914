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
