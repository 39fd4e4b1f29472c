name,figure,value
kmb_slice,bench_cycles,18340
kmb_slice,bench_layer0_voxels_per_kcycle,462.3
kmb_slice,bench_layer0_window_end_ns,9130.5
kmb_slice,bench_layer0_window_start_ns,4645.2
kmb_slice,bench_room_voxels_per_kcycle,220.7
kmb_slice,bench_voxels_per_kcycle,888.9
kmb_slice,cell_area_um2,5429.66
kmb_slice,core_area_um2,21331.1
kmb_slice,die_area_um2,21331.1
kmb_slice,excepted_endpoints,0
kmb_slice,exceptions,2
kmb_slice,hold_slack_ns,0.010915
kmb_slice,period_ns,1.176
kmb_slice,power_mw,46.8572
kmb_slice,setup_slack_ns,0.030155
kmb_slice,synth_cells,29106
kmb_slice,timed_endpoints,29690
kmb_slice,wire_length_um,298358
kmb_top,bench_cycles,18340
kmb_top,bench_layer0_voxels_per_kcycle,462.3
kmb_top,bench_layer0_window_end_ns,9130.5
kmb_top,bench_layer0_window_start_ns,4645.2
kmb_top,bench_room_voxels_per_kcycle,220.7
kmb_top,bench_voxels_per_kcycle,888.9
kmb_top,cell_area_um2,8457.3
kmb_top,core_area_um2,249667
kmb_top,die_area_um2,267708
kmb_top,excepted_endpoints,312
kmb_top,exceptions,16
kmb_top,hold_slack_ns,0.00814
kmb_top,max_delays_ns,1.176
kmb_top,period_ns,1.176
kmb_top,power_mw,384.307
kmb_top,setup_slack_ns,0.141732
kmb_top,synth_cells,34018
kmb_top,timed_endpoints,55784
kmb_top,wire_length_um,1.17669e+06
kmb_top_eco,bench_cycles,18340
kmb_top_eco,bench_layer0_voxels_per_kcycle,462.3
kmb_top_eco,bench_layer0_window_end_ns,9130.5
kmb_top_eco,bench_layer0_window_start_ns,4645.2
kmb_top_eco,bench_room_voxels_per_kcycle,220.7
kmb_top_eco,bench_voxels_per_kcycle,888.9
kmb_top_eco,cell_area_um2,8457.3
kmb_top_eco,core_area_um2,249667
kmb_top_eco,die_area_um2,267708
kmb_top_eco,excepted_endpoints,312
kmb_top_eco,exceptions,16
kmb_top_eco,hold_slack_ns,0.008124
kmb_top_eco,max_delays_ns,1.176
kmb_top_eco,period_ns,1.176
kmb_top_eco,power_mw,384.354
kmb_top_eco,setup_slack_ns,0.069363
kmb_top_eco,synth_cells,34018
kmb_top_eco,timed_endpoints,55784
kmb_top_eco,wire_length_um,1.19775e+06
