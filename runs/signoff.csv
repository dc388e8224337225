name,figure,value
rfs_slice,bench_beats_per_kcycle,1000
rfs_slice,bench_retire_latency_cycles,8
rfs_slice,cell_area_um2,356644
rfs_slice,core_area_um2,1.25144e+06
rfs_slice,die_area_um2,1.30733e+06
rfs_slice,excepted_endpoints,0
rfs_slice,exceptions,4
rfs_slice,hold_slack_ns,0.047855
rfs_slice,period_ns,8.695
rfs_slice,power_mw,15.5445
rfs_slice,setup_slack_ns,0.388791
rfs_slice,synth_cells,15456
rfs_slice,timed_endpoints,12718
rfs_slice,wire_length_um,1.54574e+06
rfs_top,bench_beats_per_kcycle,1000
rfs_top,bench_retire_latency_cycles,8
rfs_top,cell_area_um2,546162
rfs_top,core_area_um2,8.02232e+06
rfs_top,die_area_um2,8.1608e+06
rfs_top,excepted_endpoints,9306
rfs_top,exceptions,16
rfs_top,hold_slack_ns,0.050281
rfs_top,max_delays_ns,8.695
rfs_top,outline_aspect,2
rfs_top,period_ns,8.695
rfs_top,power_mw,79.8071
rfs_top,retire_latency_spread_cycles,0
rfs_top,setup_slack_ns,0.138826
rfs_top,synth_cells,16334
rfs_top,timed_endpoints,27468
rfs_top,wire_length_um,2.33194e+06
