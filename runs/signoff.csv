name,figure,value
rlu,bench_commit_drain_cycles_per_commit,1.01
rlu,bench_commit_latency_cycles,12
rlu,bench_cycles_per_record,2
rlu,bench_cycles_per_rtx_beat,1.048
rlu,bench_live_latency_cycles,4
rlu,cell_area_um2,8529.82
rlu,core_area_um2,47892.2
rlu,die_area_um2,48890.2
rlu,excepted_endpoints,0
rlu,exceptions,2
rlu,hold_slack_ns,0.000318
rlu,period_ns,0.941176
rlu,power_mw,88.5572
rlu,setup_slack_ns,0.000449
rlu,synth_cells,54530
rlu,timed_endpoints,32162
rlu,wire_length_um,624500
