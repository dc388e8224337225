name,figure,value
rfs_slice,bench_beats_per_kcycle,999
rfs_slice,bench_retire_latency_cycles,8
rfs_slice,cell_area_um2,346353
rfs_slice,core_area_um2,1.35462e+06
rfs_slice,die_area_um2,1.4094e+06
rfs_slice,excepted_endpoints,0
rfs_slice,exceptions,4
rfs_slice,hold_slack_ns,0.034115
rfs_slice,period_ns,8.695
rfs_slice,power_mw,14.937
rfs_slice,setup_slack_ns,-0.33353
rfs_slice,synth_cells,13793
rfs_slice,timed_endpoints,12550
rfs_slice,wire_length_um,1.39545e+06
