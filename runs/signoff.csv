name,figure,value
dsv_slice,bench_cycles,10588
dsv_slice,bench_hit_latency_max_cycles,7
dsv_slice,bench_hit_quads_per_kcycle,1000
dsv_slice,bench_hit_quads_per_kcycle_under_refill,555
dsv_slice,bench_hit_window_end_ns,9477
dsv_slice,bench_hit_window_start_ns,6658
dsv_slice,bench_stencil_footprint_quads_per_kcycle,612
dsv_slice,cell_area_um2,3358.17
dsv_slice,core_area_um2,8859.01
dsv_slice,die_area_um2,9312.39
dsv_slice,excepted_endpoints,0
dsv_slice,exceptions,2
dsv_slice,hold_slack_ns,0.011005
dsv_slice,period_ns,1
dsv_slice,power_mw,32.1577
dsv_slice,setup_slack_ns,0.030935
dsv_slice,synth_cells,15929
dsv_slice,timed_endpoints,20954
dsv_slice,wire_length_um,174595
