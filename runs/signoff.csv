name,figure,value
tre_slice,bench_cycles,13572
tre_slice,bench_descriptors_per_cycle,1
tre_slice,bench_heap_ops_per_cycle,0.502
tre_slice,bench_inorder_latency_cycles,15
tre_slice,bench_slice_inorder_per_cycle,1
tre_slice,cell_area_um2,6047.77
tre_slice,core_area_um2,16336.6
tre_slice,die_area_um2,16642.7
tre_slice,eco_cells,35
tre_slice,excepted_endpoints,0
tre_slice,exceptions,2
tre_slice,hold_slack_ns,0.008558
tre_slice,period_ns,1.0666
tre_slice,power_mw,36.0708
tre_slice,setup_slack_ns,0.003635
tre_slice,synth_cells,34840
tre_slice,timed_endpoints,34768
tre_slice,wire_length_um,320769
tre_slice_eco1,bench_cycles,13572
tre_slice_eco1,bench_descriptors_per_cycle,1
tre_slice_eco1,bench_heap_ops_per_cycle,0.502
tre_slice_eco1,bench_inorder_latency_cycles,15
tre_slice_eco1,bench_slice_inorder_per_cycle,1
tre_slice_eco1,cell_area_um2,6054.45
tre_slice_eco1,core_area_um2,16336.6
tre_slice_eco1,die_area_um2,16642.7
tre_slice_eco1,eco_cells,52
tre_slice_eco1,excepted_endpoints,0
tre_slice_eco1,exceptions,2
tre_slice_eco1,hold_slack_ns,0.006705
tre_slice_eco1,period_ns,1.0666
tre_slice_eco1,power_mw,36.1028
tre_slice_eco1,setup_slack_ns,0.011888
tre_slice_eco1,synth_cells,34426
tre_slice_eco1,timed_endpoints,34768
tre_slice_eco1,wire_length_um,322986
tre_slice_eco2,bench_cycles,13572
tre_slice_eco2,bench_descriptors_per_cycle,1
tre_slice_eco2,bench_heap_ops_per_cycle,0.502
tre_slice_eco2,bench_inorder_latency_cycles,15
tre_slice_eco2,bench_slice_inorder_per_cycle,1
tre_slice_eco2,cell_area_um2,6065.5
tre_slice_eco2,core_area_um2,16336.6
tre_slice_eco2,die_area_um2,16642.7
tre_slice_eco2,eco_cells,140
tre_slice_eco2,excepted_endpoints,0
tre_slice_eco2,exceptions,2
tre_slice_eco2,hold_slack_ns,0.005794
tre_slice_eco2,period_ns,1.0666
tre_slice_eco2,power_mw,36.1353
tre_slice_eco2,setup_slack_ns,0.003755
tre_slice_eco2,synth_cells,34879
tre_slice_eco2,timed_endpoints,34792
tre_slice_eco2,wire_length_um,324002
tre_top,bench_cycles,9684
tre_top,bench_descriptors_per_cycle,1
tre_top,bench_heap_ops_per_cycle,0.508
tre_top,bench_inorder_latency_cycles,15
tre_top,bench_slice_inorder_per_cycle,1
tre_top,cell_area_um2,6154.77
tre_top,core_area_um2,174356
tre_top,die_area_um2,176671
tre_top,excepted_endpoints,30
tre_top,exceptions,8
tre_top,hold_slack_ns,0.008341
tre_top,max_delays_ns,11.0666
tre_top,multicycles,3
tre_top,period_ns,1.0666
tre_top,power_mw,284.81
tre_top,setup_slack_ns,0.037234
tre_top,synth_cells,23196
tre_top,timed_endpoints,32276
tre_top,wire_length_um,390930
