name,figure,value
rfs_slice,bench_beats_per_kcycle,995
rfs_slice,bench_retire_latency_cycles,8
rfs_slice,cell_area_um2,340853
rfs_slice,core_area_um2,1.25144e+06
rfs_slice,die_area_um2,1.30733e+06
rfs_slice,excepted_endpoints,0
rfs_slice,exceptions,4
rfs_slice,hold_slack_ns,0.020239
rfs_slice,period_ns,8.695
rfs_slice,power_mw,15.3394
rfs_slice,setup_slack_ns,0.65892
rfs_slice,synth_cells,13793
rfs_slice,timed_endpoints,12550
rfs_slice,wire_length_um,1.32657e+06
rfs_top,bench_beats_per_kcycle,995
rfs_top,bench_retire_latency_cycles,8
rfs_top,cell_area_um2,516337
rfs_top,core_area_um2,8.02232e+06
rfs_top,die_area_um2,8.1608e+06
rfs_top,excepted_endpoints,9302
rfs_top,exceptions,16
rfs_top,hold_slack_ns,0.058493
rfs_top,max_delays_ns,8.695
rfs_top,outline_aspect,2
rfs_top,period_ns,8.695
rfs_top,power_mw,78.2893
rfs_top,retire_latency_spread_cycles,0
rfs_top,setup_slack_ns,0.243013
rfs_top,synth_cells,14860
rfs_top,timed_endpoints,26656
rfs_top,wire_length_um,2.21366e+06
