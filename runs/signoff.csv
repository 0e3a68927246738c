name,figure,value
hte_channel,bench_cycles,1536
hte_channel,bench_idle_end_ns,30172
hte_channel,bench_idle_start_ns,29172
hte_channel,bench_lo_throughput_gbps,262.97
hte_channel,bench_longstep_throughput_gbps,153.4
hte_channel,bench_read_throughput_gbps,563.26
hte_channel,bench_throughput_gbps,563.26
hte_channel,bench_workload_end_ns,4188.7
hte_channel,bench_workload_start_ns,1083.5
hte_channel,bench_write_throughput_gbps,563.26
hte_channel,cell_area_um2,11405.4
hte_channel,core_area_um2,18191.2
hte_channel,die_area_um2,18517.3
hte_channel,excepted_endpoints,88
hte_channel,exceptions,18
hte_channel,hold_slack_ns,0.007759
hte_channel,max_delays_ns,2.159
hte_channel,period_ns,0.909
hte_channel,power_mw,12.9704
hte_channel,setup_slack_ns,0.016444
hte_channel,synth_cells,57923
hte_channel,timed_endpoints,65785
hte_channel,wire_length_um,435242
sabaean_hte,bench_cycles,1536
sabaean_hte,bench_idle_end_ns,1932
sabaean_hte,bench_idle_start_ns,932
sabaean_hte,bench_lo_throughput_gbps,262.97
sabaean_hte,bench_longstep_throughput_gbps,152.96
sabaean_hte,bench_read_throughput_gbps,563.26
sabaean_hte,bench_throughput_gbps,563.26
sabaean_hte,bench_workload_end_ns,4158.7
sabaean_hte,bench_workload_start_ns,1055.3
sabaean_hte,bench_write_throughput_gbps,563.26
sabaean_hte,cell_area_um2,39620.7
sabaean_hte,core_area_um2,238903
sabaean_hte,die_area_um2,238903
sabaean_hte,hold_slack_ns,0.003079
sabaean_hte,period_ns,0.909
sabaean_hte,power_mw,257.569
sabaean_hte,setup_slack_ns,0.006914
sabaean_hte,synth_cells,147342
sabaean_hte,wire_length_um,1.79672e+06
