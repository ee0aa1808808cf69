name,figure,value
stlb_slice,bench_hashed_lookups_per_cycle,4.56
stlb_slice,bench_hit_latency_cycles,10
stlb_slice,bench_invalidation_ack_cycles,9
stlb_slice,bench_lookups_per_cycle,8
stlb_slice,cell_area_um2,8929.59
stlb_slice,core_area_um2,24410
stlb_slice,die_area_um2,25110.3
stlb_slice,excepted_endpoints,0
stlb_slice,exceptions,6
stlb_slice,hold_slack_ns,0.010829
stlb_slice,period_ns,0.9
stlb_slice,power_mw,88.8005
stlb_slice,setup_slack_ns,0.008564
stlb_slice,synth_cells,45322
stlb_slice,timed_endpoints,71299
stlb_slice,wire_length_um,440038
stlb_top,bench_hashed_lookups_per_cycle,4.56
stlb_top,bench_hit_latency_cycles,10
stlb_top,bench_invalidation_ack_cycles,9
stlb_top,bench_lookups_per_cycle,8
stlb_top,cell_area_um2,16823
stlb_top,core_area_um2,34044.6
stlb_top,die_area_um2,140303
stlb_top,excepted_endpoints,0
stlb_top,exceptions,6
stlb_top,hold_slack_ns,0.005335
stlb_top,period_ns,0.9
stlb_top,power_mw,417.225
stlb_top,setup_slack_ns,0.028675
stlb_top,synth_cells,59277
stlb_top,timed_endpoints,132442
stlb_top,wire_length_um,1.34473e+06
