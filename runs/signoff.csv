name,figure,value
mkc_slice,bench_bist_cycles,10366
mkc_slice,bench_hit_latency_cycles,20
mkc_slice,bench_lookups_per_kcycle,8000
mkc_slice,bench_pipe_lookups_per_kcycle,1000
mkc_slice,cell_area_um2,13795.8
mkc_slice,core_area_um2,43792.3
mkc_slice,die_area_um2,44719.6
mkc_slice,excepted_endpoints,64
mkc_slice,exceptions,5
mkc_slice,hold_slack_ns,0.007762
mkc_slice,period_ns,0.64
mkc_slice,power_mw,107.082
mkc_slice,setup_slack_ns,0.006381
mkc_slice,synth_cells,73136
mkc_slice,timed_endpoints,117952
mkc_slice,wire_length_um,841142
