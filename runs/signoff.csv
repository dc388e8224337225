name,figure,value
rfs_slice,bench_beats_per_kcycle,1000
rfs_slice,bench_retire_latency_cycles,8
rfs_slice,cell_area_um2,373356
rfs_slice,core_area_um2,1.25144e+06
rfs_slice,die_area_um2,1.30733e+06
rfs_slice,excepted_endpoints,0
rfs_slice,exceptions,4
rfs_slice,hold_slack_ns,0.052708
rfs_slice,period_ns,8.695
rfs_slice,power_mw,16.7621
rfs_slice,setup_slack_ns,0.277783
rfs_slice,synth_cells,15456
rfs_slice,timed_endpoints,12718
rfs_slice,wire_length_um,1.5827e+06
rfs_top,bench_beats_per_kcycle,1000
rfs_top,bench_retire_latency_cycles,8
rfs_top,cell_area_um2,554003
rfs_top,core_area_um2,8.02232e+06
rfs_top,die_area_um2,8.1608e+06
rfs_top,excepted_endpoints,9308
rfs_top,exceptions,16
rfs_top,hold_slack_ns,0.035705
rfs_top,max_delays_ns,8.695
rfs_top,outline_aspect,2
rfs_top,period_ns,8.695
rfs_top,power_mw,86.8919
rfs_top,retire_latency_spread_cycles,0
rfs_top,setup_slack_ns,0.280729
rfs_top,synth_cells,16334
rfs_top,timed_endpoints,27469
rfs_top,wire_length_um,2.34179e+06
