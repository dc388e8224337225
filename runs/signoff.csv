name,figure,value
rfs_slice,bench_beats_per_kcycle,1000
rfs_slice,bench_retire_latency_cycles,8
rfs_slice,cell_area_um2,348263
rfs_slice,core_area_um2,1.35462e+06
rfs_slice,die_area_um2,1.4094e+06
rfs_slice,excepted_endpoints,0
rfs_slice,exceptions,4
rfs_slice,hold_slack_ns,0.060915
rfs_slice,period_ns,8.695
rfs_slice,power_mw,14.9885
rfs_slice,setup_slack_ns,0.233187
rfs_slice,synth_cells,13793
rfs_slice,timed_endpoints,12550
rfs_slice,wire_length_um,1.39732e+06
rfs_top,bench_beats_per_kcycle,1000
rfs_top,bench_retire_latency_cycles,8
rfs_top,cell_area_um2,569914
rfs_top,core_area_um2,8.11814e+06
rfs_top,die_area_um2,8.24976e+06
rfs_top,excepted_endpoints,9304
rfs_top,exceptions,16
rfs_top,hold_slack_ns,0.061923
rfs_top,max_delays_ns,8.695
rfs_top,period_ns,8.695
rfs_top,power_mw,80.7796
rfs_top,retire_latency_spread_cycles,0
rfs_top,setup_slack_ns,0.245095
rfs_top,synth_cells,14860
rfs_top,timed_endpoints,26657
rfs_top,wire_length_um,2.33525e+06
