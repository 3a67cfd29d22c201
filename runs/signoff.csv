name,figure,value
psp_slice,bench_hit_latency_cycles,12
psp_slice,bench_line_gbps,421.8
psp_slice,bench_random_sizes_gbps,531.6
psp_slice,bench_sizes_gbps,479.3
psp_slice,cell_area_um2,11590.1
psp_slice,core_area_um2,54113.5
psp_slice,die_area_um2,56183.2
psp_slice,excepted_endpoints,0
psp_slice,exceptions,4
psp_slice,hold_slack_ns,-0.296067
psp_slice,period_ns,0.943
psp_slice,power_mw,120.133
psp_slice,setup_slack_ns,-0.700216
psp_slice,synth_cells,76466
psp_slice,timed_endpoints,54722
psp_slice,wire_length_um,943967
