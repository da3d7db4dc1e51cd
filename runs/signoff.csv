name,figure,value
txc_slice,bench_hit_latency_cycles,12
txc_slice,bench_texels_per_cycle,14.152
txc_slice,cell_area_um2,3427.79
txc_slice,core_area_um2,11819.4
txc_slice,die_area_um2,11819.4
txc_slice,excepted_endpoints,0
txc_slice,exceptions,3
txc_slice,hold_slack_ns,0.009028
txc_slice,period_ns,0.943
txc_slice,power_mw,56.1899
txc_slice,setup_slack_ns,0.128964
txc_slice,synth_cells,17118
txc_slice,timed_endpoints,24814
txc_slice,wire_length_um,145195
txc_slice_1150,bench_hit_latency_cycles,12
txc_slice_1150,bench_texels_per_cycle,14.152
txc_slice_1150,cell_area_um2,3427.79
txc_slice_1150,core_area_um2,11819.4
txc_slice_1150,die_area_um2,11819.4
txc_slice_1150,excepted_endpoints,0
txc_slice_1150,exceptions,3
txc_slice_1150,hold_slack_ns,0.009028
txc_slice_1150,period_ns,0.869
txc_slice_1150,power_mw,60.8972
txc_slice_1150,setup_slack_ns,0.060062
txc_slice_1150,synth_cells,17118
txc_slice_1150,timed_endpoints,24814
txc_slice_1150,wire_length_um,145195
txc_top,bench_hit_latency_cycles,12
txc_top,bench_texels_per_cycle,14.152
txc_top,cell_area_um2,9265.17
txc_top,core_area_um2,14392.2
txc_top,die_area_um2,73080.4
txc_top,excepted_endpoints,1144
txc_top,exceptions,19
txc_top,hold_slack_ns,0.010084
txc_top,max_delays_ns,10.943
txc_top,period_ns,0.943
txc_top,power_mw,258.941
txc_top,setup_slack_ns,0.061159
txc_top,synth_cells,36722
txc_top,timed_endpoints,59707
txc_top,wire_length_um,688027
txc_top_1150,bench_hit_latency_cycles,12
txc_top_1150,bench_texels_per_cycle,14.152
txc_top_1150,cell_area_um2,9265.17
txc_top_1150,core_area_um2,14392.2
txc_top_1150,die_area_um2,73080.4
txc_top_1150,excepted_endpoints,1144
txc_top_1150,exceptions,19
txc_top_1150,hold_slack_ns,0.010084
txc_top_1150,max_delays_ns,10.869
txc_top_1150,period_ns,0.869
txc_top_1150,power_mw,280.615
txc_top_1150,setup_slack_ns,0.026555
txc_top_1150,synth_cells,36722
txc_top_1150,timed_endpoints,59707
txc_top_1150,wire_length_um,688027
txc_top_1150_freeze,bench_hit_latency_cycles,12
txc_top_1150_freeze,bench_texels_per_cycle,14.152
txc_top_1150_freeze,cell_area_um2,9265.17
txc_top_1150_freeze,core_area_um2,14392.2
txc_top_1150_freeze,die_area_um2,73080.4
txc_top_1150_freeze,excepted_endpoints,1144
txc_top_1150_freeze,exceptions,19
txc_top_1150_freeze,hold_slack_ns,0.010085
txc_top_1150_freeze,max_delays_ns,10.869
txc_top_1150_freeze,period_ns,0.869
txc_top_1150_freeze,power_mw,280.617
txc_top_1150_freeze,setup_slack_ns,0.026553
txc_top_1150_freeze,synth_cells,35643
txc_top_1150_freeze,timed_endpoints,59712
txc_top_1150_freeze,wire_length_um,688210
txc_top_1150_inv_done,bench_hit_latency_cycles,12
txc_top_1150_inv_done,bench_texels_per_cycle,14.152
txc_top_1150_inv_done,cell_area_um2,9265.17
txc_top_1150_inv_done,core_area_um2,14392.2
txc_top_1150_inv_done,die_area_um2,73080.4
txc_top_1150_inv_done,excepted_endpoints,1144
txc_top_1150_inv_done,exceptions,19
txc_top_1150_inv_done,hold_slack_ns,0.010085
txc_top_1150_inv_done,max_delays_ns,10.869
txc_top_1150_inv_done,period_ns,0.869
txc_top_1150_inv_done,power_mw,280.618
txc_top_1150_inv_done,setup_slack_ns,0.026553
txc_top_1150_inv_done,synth_cells,35260
txc_top_1150_inv_done,timed_endpoints,59717
txc_top_1150_inv_done,wire_length_um,688490
txc_top_freeze,bench_hit_latency_cycles,12
txc_top_freeze,bench_texels_per_cycle,14.152
txc_top_freeze,cell_area_um2,9265.17
txc_top_freeze,core_area_um2,14392.2
txc_top_freeze,die_area_um2,73080.4
txc_top_freeze,excepted_endpoints,1144
txc_top_freeze,exceptions,19
txc_top_freeze,hold_slack_ns,0.010085
txc_top_freeze,max_delays_ns,10.943
txc_top_freeze,period_ns,0.943
txc_top_freeze,power_mw,258.942
txc_top_freeze,setup_slack_ns,0.061305
txc_top_freeze,synth_cells,35643
txc_top_freeze,timed_endpoints,59712
txc_top_freeze,wire_length_um,688210
txc_top_inv_done,bench_hit_latency_cycles,12
txc_top_inv_done,bench_texels_per_cycle,14.152
txc_top_inv_done,cell_area_um2,9265.17
txc_top_inv_done,core_area_um2,14392.2
txc_top_inv_done,die_area_um2,73080.4
txc_top_inv_done,excepted_endpoints,1144
txc_top_inv_done,exceptions,19
txc_top_inv_done,hold_slack_ns,0.010085
txc_top_inv_done,max_delays_ns,10.943
txc_top_inv_done,period_ns,0.943
txc_top_inv_done,power_mw,258.944
txc_top_inv_done,setup_slack_ns,0.060662
txc_top_inv_done,synth_cells,35260
txc_top_inv_done,timed_endpoints,59717
txc_top_inv_done,wire_length_um,688490
txc_top_miss_peak,bench_hit_latency_cycles,12
txc_top_miss_peak,bench_texels_per_cycle,14.152
txc_top_miss_peak,cell_area_um2,8919.45
txc_top_miss_peak,core_area_um2,14392.2
txc_top_miss_peak,die_area_um2,73080.4
txc_top_miss_peak,excepted_endpoints,1144
txc_top_miss_peak,exceptions,19
txc_top_miss_peak,hold_slack_ns,0.010053
txc_top_miss_peak,max_delays_ns,10.943
txc_top_miss_peak,period_ns,0.943
txc_top_miss_peak,power_mw,257.457
txc_top_miss_peak,setup_slack_ns,0.026822
txc_top_miss_peak,synth_cells,35615
txc_top_miss_peak,timed_endpoints,59707
txc_top_miss_peak,wire_length_um,685557
