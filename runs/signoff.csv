name,figure,value
tonopah_sre,bench_frame_cycles,813
tonopah_sre,bench_full_end_ns,26622.2
tonopah_sre,bench_full_start_ns,4501.84
tonopah_sre,bench_idle_end_ns,2617.43
tonopah_sre,bench_idle_start_ns,267.43
tonopah_sre,bench_lanes,4
tonopah_sre,bench_snapshot_cycles,6504
tonopah_sre,cell_area_um2,7929.77
tonopah_sre,core_area_um2,25466.7
tonopah_sre,die_area_um2,26927.5
tonopah_sre,excepted_endpoints,1658
tonopah_sre,exceptions,22
tonopah_sre,frame_cycles_over_budget,-17
tonopah_sre,hold_slack_ns,0.001933
tonopah_sre,max_delays_ns,13.44
tonopah_sre,period_ns,0.94
tonopah_sre,power_mw,141.409
tonopah_sre,setup_slack_ns,0.01361
tonopah_sre,snapshot_cycles_over_budget,-136
tonopah_sre,synth_cells,47272
tonopah_sre,timed_endpoints,34644
tonopah_sre,wire_length_um,416431
