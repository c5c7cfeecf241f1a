name,figure,value
gabbro_trc,bench_cycles,5000
gabbro_trc,bench_idle_end_ns,4139.6
gabbro_trc,bench_idle_start_ns,139.6
gabbro_trc,bench_single_core_end_ns,4163.6
gabbro_trc,bench_single_core_start_ns,163.6
gabbro_trc,bench_sustain_end_ns,5123.6
gabbro_trc,bench_sustain_start_ns,1123.6
gabbro_trc,bench_throughput_gbps,40
gabbro_trc,cell_area_um2,17368.1
gabbro_trc,core_area_um2,32463.5
gabbro_trc,die_area_um2,33385.3
gabbro_trc,excepted_endpoints,56288
gabbro_trc,exceptions,18
gabbro_trc,hold_slack_ns,0.004414
gabbro_trc,max_delays_ns,0.8
gabbro_trc,period_ns,0.8
gabbro_trc,power_mw,39.2047
gabbro_trc,setup_slack_ns,0.02403
gabbro_trc,synth_cells,80293
gabbro_trc,timed_endpoints,120792
gabbro_trc,wire_length_um,633028
gabbro_trc_eco,bench_cycles,5000
gabbro_trc_eco,bench_idle_end_ns,4139.6
gabbro_trc_eco,bench_idle_start_ns,139.6
gabbro_trc_eco,bench_single_core_end_ns,4163.6
gabbro_trc_eco,bench_single_core_start_ns,163.6
gabbro_trc_eco,bench_sustain_end_ns,5123.6
gabbro_trc_eco,bench_sustain_start_ns,1123.6
gabbro_trc_eco,bench_throughput_gbps,40
gabbro_trc_eco,cell_area_um2,17371.2
gabbro_trc_eco,core_area_um2,32463.5
gabbro_trc_eco,die_area_um2,33385.3
gabbro_trc_eco,excepted_endpoints,56288
gabbro_trc_eco,exceptions,18
gabbro_trc_eco,hold_slack_ns,0.004414
gabbro_trc_eco,max_delays_ns,0.8
gabbro_trc_eco,period_ns,0.8
gabbro_trc_eco,power_mw,39.207
gabbro_trc_eco,setup_slack_ns,0.024529
gabbro_trc_eco,synth_cells,80540
gabbro_trc_eco,timed_endpoints,120792
gabbro_trc_eco,wire_length_um,633286
