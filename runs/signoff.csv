name,figure,value
csu_packer,bench_cycles,4718
csu_packer,bench_line_rate_pct,97
csu_packer,bench_one_simd_line_rate_pct,50
csu_packer,bench_stop_to_read_cycles,5
csu_packer,cell_area_um2,8122.18
csu_packer,core_area_um2,34392.2
csu_packer,die_area_um2,34906.2
csu_packer,excepted_endpoints,0
csu_packer,exceptions,4
csu_packer,hold_slack_ns,0.005089
csu_packer,period_ns,0.9434
csu_packer,power_mw,68.1775
csu_packer,setup_slack_ns,0.005757
csu_packer,synth_cells,29262
csu_packer,timed_endpoints,56016
csu_packer,wire_length_um,1.06464e+06
csu_slice,bench_cycles,4718
csu_slice,bench_line_rate_pct,97
csu_slice,bench_one_simd_line_rate_pct,50
csu_slice,bench_stop_to_read_cycles,5
csu_slice,cell_area_um2,5998.36
csu_slice,core_area_um2,12313.7
csu_slice,die_area_um2,12556.1
csu_slice,excepted_endpoints,0
csu_slice,exceptions,4
csu_slice,hold_slack_ns,0.007256
csu_slice,period_ns,0.9434
csu_slice,power_mw,27.1306
csu_slice,setup_slack_ns,0.019302
csu_slice,synth_cells,25291
csu_slice,timed_endpoints,46010
csu_slice,wire_length_um,335642
csu_top,bench_cycles,4718
csu_top,bench_line_rate_pct,97
csu_top,bench_one_simd_line_rate_pct,50
csu_top,bench_stop_to_read_cycles,5
csu_top,cell_area_um2,2659.83
csu_top,core_area_um2,135054
csu_top,die_area_um2,135978
csu_top,excepted_endpoints,642
csu_top,exceptions,18
csu_top,hold_slack_ns,0.007791
csu_top,max_delays_ns,2
csu_top,period_ns,0.9434
csu_top,power_mw,130.372
csu_top,setup_slack_ns,0.040175
csu_top,synth_cells,10539
csu_top,timed_endpoints,23174
csu_top,wire_length_um,307841
csu_top-A,bench_cycles,4718
csu_top-A,bench_line_rate_pct,97
csu_top-A,bench_one_simd_line_rate_pct,50
csu_top-A,bench_stop_to_read_cycles,5
csu_top-A,cell_area_um2,2730.31
csu_top-A,core_area_um2,135054
csu_top-A,die_area_um2,135978
csu_top-A,excepted_endpoints,642
csu_top-A,exceptions,18
csu_top-A,hold_slack_ns,0.012403
csu_top-A,max_delays_ns,2
csu_top-A,period_ns,0.9434
csu_top-A,power_mw,198.821
csu_top-A,setup_slack_ns,0.044203
csu_top-A,synth_cells,10545
csu_top-A,timed_endpoints,23174
csu_top-A,wire_length_um,313810
csu_top-B,bench_cycles,4718
csu_top-B,bench_line_rate_pct,97
csu_top-B,bench_one_simd_line_rate_pct,50
csu_top-B,bench_stop_to_read_cycles,5
csu_top-B,cell_area_um2,2803.08
csu_top-B,core_area_um2,124170
csu_top-B,die_area_um2,125040
csu_top-B,excepted_endpoints,642
csu_top-B,exceptions,18
csu_top-B,hold_slack_ns,0.013979
csu_top-B,max_delays_ns,2
csu_top-B,period_ns,0.9434
csu_top-B,power_mw,199.155
csu_top-B,setup_slack_ns,0.024338
csu_top-B,synth_cells,10545
csu_top-B,timed_endpoints,23174
csu_top-B,wire_length_um,300692
