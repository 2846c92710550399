name,figure,value
dsv_slice,bench_cycles,10588
dsv_slice,bench_hit_latency_max_cycles,7
dsv_slice,bench_hit_quads_per_kcycle,1000
dsv_slice,bench_hit_quads_per_kcycle_under_refill,497
dsv_slice,bench_hit_window_end_ns,9477
dsv_slice,bench_hit_window_start_ns,6658
dsv_slice,bench_stencil_footprint_quads_per_kcycle,612
dsv_slice,cell_area_um2,3389.38
dsv_slice,core_area_um2,8859.01
dsv_slice,die_area_um2,9312.39
dsv_slice,excepted_endpoints,0
dsv_slice,exceptions,2
dsv_slice,hold_slack_ns,0.013412
dsv_slice,period_ns,1
dsv_slice,power_mw,31.9609
dsv_slice,setup_slack_ns,0.041386
dsv_slice,synth_cells,15929
dsv_slice,timed_endpoints,20994
dsv_slice,wire_length_um,174592
dsv_slice_eco,bench_cycles,10588
dsv_slice_eco,bench_hit_latency_max_cycles,7
dsv_slice_eco,bench_hit_quads_per_kcycle,1000
dsv_slice_eco,bench_hit_quads_per_kcycle_under_refill,497
dsv_slice_eco,bench_hit_window_end_ns,9477
dsv_slice_eco,bench_hit_window_start_ns,6658
dsv_slice_eco,bench_stencil_footprint_quads_per_kcycle,612
dsv_slice_eco,cell_area_um2,3389.38
dsv_slice_eco,core_area_um2,8859.01
dsv_slice_eco,die_area_um2,9312.39
dsv_slice_eco,excepted_endpoints,0
dsv_slice_eco,exceptions,2
dsv_slice_eco,hold_slack_ns,0.013835
dsv_slice_eco,period_ns,1
dsv_slice_eco,power_mw,31.9846
dsv_slice_eco,setup_slack_ns,0.036642
dsv_slice_eco,synth_cells,15929
dsv_slice_eco,timed_endpoints,20994
dsv_slice_eco,wire_length_um,174592
dsv_top,bench_cycles,10588
dsv_top,bench_hit_latency_max_cycles,7
dsv_top,bench_hit_quads_per_kcycle,1000
dsv_top,bench_hit_quads_per_kcycle_under_refill,497
dsv_top,bench_hit_window_end_ns,9477
dsv_top,bench_hit_window_start_ns,6658
dsv_top,bench_stencil_footprint_quads_per_kcycle,612
dsv_top,cell_area_um2,5718.77
dsv_top,core_area_um2,59837.8
dsv_top,die_area_um2,60928.9
dsv_top,excepted_endpoints,332
dsv_top,exceptions,14
dsv_top,hold_slack_ns,0.00713
dsv_top,max_delays_ns,1
dsv_top,period_ns,1
dsv_top,power_mw,150.471
dsv_top,setup_slack_ns,0.062198
dsv_top,synth_cells,20497
dsv_top,timed_endpoints,38022
dsv_top,wire_length_um,554692
dsv_top_eco,bench_cycles,10588
dsv_top_eco,bench_hit_latency_max_cycles,7
dsv_top_eco,bench_hit_quads_per_kcycle,1000
dsv_top_eco,bench_hit_quads_per_kcycle_under_refill,497
dsv_top_eco,bench_hit_window_end_ns,9477
dsv_top_eco,bench_hit_window_start_ns,6658
dsv_top_eco,bench_stencil_footprint_quads_per_kcycle,612
dsv_top_eco,cell_area_um2,5731.15
dsv_top_eco,core_area_um2,59837.8
dsv_top_eco,die_area_um2,60928.9
dsv_top_eco,excepted_endpoints,332
dsv_top_eco,exceptions,14
dsv_top_eco,hold_slack_ns,0.009174
dsv_top_eco,max_delays_ns,1
dsv_top_eco,period_ns,1
dsv_top_eco,power_mw,150.678
dsv_top_eco,setup_slack_ns,0.038202
dsv_top_eco,synth_cells,20497
dsv_top_eco,timed_endpoints,38022
dsv_top_eco,wire_length_um,555107
dsv_top_metal_eco,bench_cycles,10588
dsv_top_metal_eco,bench_hit_latency_max_cycles,7
dsv_top_metal_eco,bench_hit_quads_per_kcycle,1000
dsv_top_metal_eco,bench_hit_quads_per_kcycle_under_refill,497
dsv_top_metal_eco,bench_hit_window_end_ns,9477
dsv_top_metal_eco,bench_hit_window_start_ns,6658
dsv_top_metal_eco,bench_stencil_footprint_quads_per_kcycle,612
dsv_top_metal_eco,cell_area_um2,5731.15
dsv_top_metal_eco,core_area_um2,59837.8
dsv_top_metal_eco,die_area_um2,60928.9
dsv_top_metal_eco,excepted_endpoints,332
dsv_top_metal_eco,exceptions,14
dsv_top_metal_eco,hold_slack_ns,0.009176
dsv_top_metal_eco,max_delays_ns,1
dsv_top_metal_eco,period_ns,1
dsv_top_metal_eco,power_mw,150.679
dsv_top_metal_eco,setup_slack_ns,0.038289
dsv_top_metal_eco,synth_cells,20196
dsv_top_metal_eco,timed_endpoints,38024
dsv_top_metal_eco,wire_length_um,557804
