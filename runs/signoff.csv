name,figure,value
fre_slice,bench_egress_gbps,253.5
fre_slice,bench_reentry_latency_cycles,18
fre_slice,bench_throughput_gbps,256
fre_slice,bench_window_end_ns,10047.5
fre_slice,bench_window_start_ns,1047.5
fre_slice,cell_area_um2,7314.13
fre_slice,core_area_um2,17255.1
fre_slice,die_area_um2,17855.3
fre_slice,excepted_endpoints,0
fre_slice,exceptions,4
fre_slice,hold_slack_ns,0.004233
fre_slice,period_ns,1
fre_slice,power_mw,13.3559
fre_slice,setup_slack_ns,0.011678
fre_slice,synth_cells,39679
fre_slice,timed_endpoints,41340
fre_slice,wire_length_um,341496
