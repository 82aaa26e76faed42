name,figure,value
mkc_slice,bench_bist_cycles,10366
mkc_slice,bench_hit_latency_cycles,20
mkc_slice,bench_lookups_per_kcycle,8000
mkc_slice,bench_pipe_lookups_per_kcycle,1000
mkc_slice,cell_area_um2,15042.6
mkc_slice,core_area_um2,45916.5
mkc_slice,die_area_um2,46866
mkc_slice,excepted_endpoints,64
mkc_slice,exceptions,5
mkc_slice,hold_slack_ns,0.007762
mkc_slice,period_ns,0.64
mkc_slice,power_mw,111.116
mkc_slice,setup_slack_ns,0.006381
mkc_slice,synth_cells,83959
mkc_slice,timed_endpoints,126982
mkc_slice,wire_length_um,910706
