name,figure,value
csu_packer,bench_cycles,4718
csu_packer,bench_line_rate_pct,97
csu_packer,bench_one_simd_line_rate_pct,50
csu_packer,bench_stop_to_read_cycles,5
csu_packer,cell_area_um2,7462.18
csu_packer,core_area_um2,18881.1
csu_packer,die_area_um2,19194.3
csu_packer,excepted_endpoints,0
csu_packer,exceptions,4
csu_packer,hold_slack_ns,0.008828
csu_packer,period_ns,0.9434
csu_packer,power_mw,62.263
csu_packer,setup_slack_ns,0.042394
csu_packer,synth_cells,29092
csu_packer,timed_endpoints,56040
csu_packer,wire_length_um,492515
csu_packer-eco,bench_cycles,4718
csu_packer-eco,bench_line_rate_pct,97
csu_packer-eco,bench_one_simd_line_rate_pct,50
csu_packer-eco,bench_stop_to_read_cycles,5
csu_packer-eco,cell_area_um2,7448.4
csu_packer-eco,core_area_um2,18881.1
csu_packer-eco,die_area_um2,19194.3
csu_packer-eco,excepted_endpoints,0
csu_packer-eco,exceptions,4
csu_packer-eco,hold_slack_ns,0.006218
csu_packer-eco,period_ns,0.9434
csu_packer-eco,power_mw,62.3306
csu_packer-eco,setup_slack_ns,0.039496
csu_packer-eco,synth_cells,29303
csu_packer-eco,timed_endpoints,56040
csu_packer-eco,wire_length_um,503377
csu_packer_fast,bench_cycles,4718
csu_packer_fast,bench_line_rate_pct,97
csu_packer_fast,bench_one_simd_line_rate_pct,50
csu_packer_fast,bench_stop_to_read_cycles,5
csu_packer_fast,cell_area_um2,7462.18
csu_packer_fast,core_area_um2,18881.1
csu_packer_fast,die_area_um2,19194.3
csu_packer_fast,excepted_endpoints,0
csu_packer_fast,exceptions,4
csu_packer_fast,hold_slack_ns,0.008828
csu_packer_fast,period_ns,0.8695
csu_packer_fast,power_mw,67.3417
csu_packer_fast,setup_slack_ns,0.008494
csu_packer_fast,synth_cells,29092
csu_packer_fast,timed_endpoints,56040
csu_packer_fast,wire_length_um,492515
csu_slice,bench_cycles,4718
csu_slice,bench_line_rate_pct,97
csu_slice,bench_one_simd_line_rate_pct,50
csu_slice,bench_stop_to_read_cycles,5
csu_slice,cell_area_um2,6059.14
csu_slice,core_area_um2,13320.3
csu_slice,die_area_um2,13571.3
csu_slice,excepted_endpoints,0
csu_slice,exceptions,4
csu_slice,hold_slack_ns,0.009707
csu_slice,period_ns,0.9434
csu_slice,power_mw,27.0543
csu_slice,setup_slack_ns,0.05166
csu_slice,synth_cells,25153
csu_slice,timed_endpoints,46010
csu_slice,wire_length_um,336760
csu_slice_fast,bench_cycles,4718
csu_slice_fast,bench_line_rate_pct,97
csu_slice_fast,bench_one_simd_line_rate_pct,50
csu_slice_fast,bench_stop_to_read_cycles,5
csu_slice_fast,cell_area_um2,6059.14
csu_slice_fast,core_area_um2,13320.3
csu_slice_fast,die_area_um2,13571.3
csu_slice_fast,excepted_endpoints,0
csu_slice_fast,exceptions,4
csu_slice_fast,hold_slack_ns,0.009707
csu_slice_fast,period_ns,0.8695
csu_slice_fast,power_mw,29.2635
csu_slice_fast,setup_slack_ns,0.02176
csu_slice_fast,synth_cells,25153
csu_slice_fast,timed_endpoints,46010
csu_slice_fast,wire_length_um,336760
csu_top-A,bench_cycles,4718
csu_top-A,bench_line_rate_pct,97
csu_top-A,bench_one_simd_line_rate_pct,50
csu_top-A,bench_stop_to_read_cycles,5
csu_top-A,cell_area_um2,3727.62
csu_top-A,core_area_um2,155209
csu_top-A,die_area_um2,156346
csu_top-A,excepted_endpoints,642
csu_top-A,exceptions,18
csu_top-A,hold_slack_ns,0.01733
csu_top-A,max_delays_ns,2
csu_top-A,period_ns,0.9434
csu_top-A,power_mw,195.708
csu_top-A,setup_slack_ns,0.069854
csu_top-A,synth_cells,10545
csu_top-A,timed_endpoints,23176
csu_top-A,wire_length_um,703652
csu_top-B,bench_cycles,4718
csu_top-B,bench_line_rate_pct,97
csu_top-B,bench_one_simd_line_rate_pct,50
csu_top-B,bench_stop_to_read_cycles,5
csu_top-B,cell_area_um2,3597.41
csu_top-B,core_area_um2,142668
csu_top-B,die_area_um2,143733
csu_top-B,excepted_endpoints,642
csu_top-B,exceptions,18
csu_top-B,hold_slack_ns,0.01715
csu_top-B,max_delays_ns,2
csu_top-B,period_ns,0.9434
csu_top-B,power_mw,195.366
csu_top-B,setup_slack_ns,0.064171
csu_top-B,synth_cells,10545
csu_top-B,timed_endpoints,23176
csu_top-B,wire_length_um,692836
csu_top-eco-A,bench_cycles,4718
csu_top-eco-A,bench_line_rate_pct,97
csu_top-eco-A,bench_one_simd_line_rate_pct,50
csu_top-eco-A,bench_stop_to_read_cycles,5
csu_top-eco-A,cell_area_um2,3632.61
csu_top-eco-A,core_area_um2,155209
csu_top-eco-A,die_area_um2,156346
csu_top-eco-A,excepted_endpoints,642
csu_top-eco-A,exceptions,18
csu_top-eco-A,hold_slack_ns,0.014916
csu_top-eco-A,max_delays_ns,2
csu_top-eco-A,period_ns,0.9434
csu_top-eco-A,power_mw,195.786
csu_top-eco-A,setup_slack_ns,0.041262
csu_top-eco-A,synth_cells,10545
csu_top-eco-A,timed_endpoints,23176
csu_top-eco-A,wire_length_um,706961
csu_top-eco-B,bench_cycles,4718
csu_top-eco-B,bench_line_rate_pct,97
csu_top-eco-B,bench_one_simd_line_rate_pct,50
csu_top-eco-B,bench_stop_to_read_cycles,5
csu_top-eco-B,cell_area_um2,3574.35
csu_top-eco-B,core_area_um2,142668
csu_top-eco-B,die_area_um2,143733
csu_top-eco-B,excepted_endpoints,642
csu_top-eco-B,exceptions,18
csu_top-eco-B,hold_slack_ns,0.017557
csu_top-eco-B,max_delays_ns,2
csu_top-eco-B,period_ns,0.9434
csu_top-eco-B,power_mw,196.01
csu_top-eco-B,setup_slack_ns,0.037721
csu_top-eco-B,synth_cells,10545
csu_top-eco-B,timed_endpoints,23176
csu_top-eco-B,wire_length_um,696947
csu_top_fast-A,bench_cycles,4718
csu_top_fast-A,bench_line_rate_pct,97
csu_top_fast-A,bench_one_simd_line_rate_pct,50
csu_top_fast-A,bench_stop_to_read_cycles,5
csu_top_fast-A,cell_area_um2,3727.62
csu_top_fast-A,core_area_um2,155209
csu_top_fast-A,die_area_um2,156346
csu_top_fast-A,excepted_endpoints,642
csu_top_fast-A,exceptions,18
csu_top_fast-A,hold_slack_ns,0.01733
csu_top_fast-A,max_delays_ns,2
csu_top_fast-A,period_ns,0.8695
csu_top_fast-A,power_mw,211.662
csu_top_fast-A,setup_slack_ns,0.035954
csu_top_fast-A,synth_cells,10545
csu_top_fast-A,timed_endpoints,23176
csu_top_fast-A,wire_length_um,703652
csu_top_fast-B,bench_cycles,4718
csu_top_fast-B,bench_line_rate_pct,97
csu_top_fast-B,bench_one_simd_line_rate_pct,50
csu_top_fast-B,bench_stop_to_read_cycles,5
csu_top_fast-B,cell_area_um2,3597.41
csu_top_fast-B,core_area_um2,142668
csu_top_fast-B,die_area_um2,143733
csu_top_fast-B,excepted_endpoints,642
csu_top_fast-B,exceptions,18
csu_top_fast-B,hold_slack_ns,0.01715
csu_top_fast-B,max_delays_ns,2
csu_top_fast-B,period_ns,0.8695
csu_top_fast-B,power_mw,211.294
csu_top_fast-B,setup_slack_ns,0.030271
csu_top_fast-B,synth_cells,10545
csu_top_fast-B,timed_endpoints,23176
csu_top_fast-B,wire_length_um,692836
