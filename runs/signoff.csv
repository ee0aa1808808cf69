name,figure,value
stlb_slice,bench_hashed_lookups_per_cycle,4.56
stlb_slice,bench_hit_latency_cycles,10
stlb_slice,bench_invalidation_ack_cycles,9
stlb_slice,bench_lookups_per_cycle,8
stlb_slice,cell_area_um2,8980.24
stlb_slice,core_area_um2,24410
stlb_slice,die_area_um2,25110.3
stlb_slice,excepted_endpoints,0
stlb_slice,exceptions,6
stlb_slice,hold_slack_ns,0.009103
stlb_slice,period_ns,0.9
stlb_slice,power_mw,88.3746
stlb_slice,setup_slack_ns,0.024325
stlb_slice,synth_cells,45640
stlb_slice,timed_endpoints,71299
stlb_slice,wire_length_um,450621
stlb_top,bench_hashed_lookups_per_cycle,4.56
stlb_top,bench_hit_latency_cycles,10
stlb_top,bench_invalidation_ack_cycles,9
stlb_top,bench_lookups_per_cycle,8
stlb_top,cell_area_um2,15588.4
stlb_top,core_area_um2,34044.6
stlb_top,die_area_um2,140303
stlb_top,excepted_endpoints,0
stlb_top,exceptions,6
stlb_top,hold_slack_ns,0.003328
stlb_top,period_ns,0.9
stlb_top,power_mw,411.435
stlb_top,setup_slack_ns,0.036687
stlb_top,synth_cells,54278
stlb_top,timed_endpoints,128185
stlb_top,wire_length_um,1.23904e+06
