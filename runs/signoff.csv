name,figure,value
psp_slice,bench_hit_latency_cycles,12
psp_slice,bench_line_gbps,421.9
psp_slice,bench_random_sizes_gbps,531.6
psp_slice,bench_sizes_gbps,479.3
psp_slice,cell_area_um2,10315.6
psp_slice,core_area_um2,59492
psp_slice,die_area_um2,61662.4
psp_slice,excepted_endpoints,0
psp_slice,exceptions,4
psp_slice,hold_slack_ns,0.009666
psp_slice,period_ns,0.943
psp_slice,power_mw,99.9092
psp_slice,setup_slack_ns,0.011492
psp_slice,synth_cells,58236
psp_slice,timed_endpoints,56772
psp_slice,wire_length_um,834113
psp_top,bench_hit_latency_cycles,11
psp_top,bench_key_cycles,56
psp_top,bench_line_gbps,415.7
psp_top,bench_sizes_gbps,481.8
psp_top,cell_area_um2,3854.54
psp_top,core_area_um2,273232
psp_top,die_area_um2,273232
psp_top,excepted_endpoints,1292
psp_top,exceptions,12
psp_top,hold_slack_ns,0.010227
psp_top,max_delays_ns,10.943
psp_top,period_ns,0.943
psp_top,power_mw,413.262
psp_top,setup_slack_ns,0.001232
psp_top,synth_cells,19885
psp_top,timed_endpoints,26479
psp_top,wire_length_um,491974
