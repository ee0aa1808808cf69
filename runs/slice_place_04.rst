slice_place_04: slice timing on global routes
=============================================

From run 04 the placement stage also routes the placed design globally, after
its database is saved, and times it again on the estimated wires of those
routes. Run 05 took the RTL of the working tree at 20:54 UTC: 45,075 cells
after synthesis (10,515 registers, 1,517 clock gates), 50,600 after the scan
swap, stitching and repair, 8.6% of them SLVT.

Lines from the reports of run 05::

    scan: 10515 flops in 8 chains of 1314 1314 1315 1314 1314 1315 1314 1315
    setup_worst_slack_ps 22.6
    setup_tns_ps 0.0
    hold_worst_slack_ps -10.2
    routed_setup_worst_slack_ps -2.9
    congested_gcells 0
    Design area 16886 um^2 69% utilization.

At placement the worst path runs from ``maint_data`` into the maintenance
unit's command FIFO count (+22.6 ps). On the global routes a path inside the
miss queue binds. It leaves ``g_subbank[1].u_miss_queue.answer_group[1]``,
compares the group with every entry, selects the matching entry's fill data
and ends at ``staged_ppn[11]``: 21 cells, of which 17 are logic, for 847 ps of
arrival against 844 ps required (-2.9 ps, TNS -18.7 ps over a handful of
``staged_ppn`` bits). It is deep logic, not wire: the longest net on it has a
fan-out of 19 and 20 fF. The clock tree will add skew to such paths, so this
path is the first that the miss queue's owner should shorten, for instance by
registering the match of ``answer_group`` a cycle before the data is staged.

==============================  ==========  ==========
Figure                          Run 04      Run 05
==============================  ==========  ==========
Cells placed                    49,844      50,600
Worst setup slack (ps)          +20.8       +22.6
Worst setup slack, routes (ps)  -2.2        -2.9
Congested routing cells         0           0
Utilization                     69%         69%
==============================  ==========  ==========

To check that the count of congested cells reads the report, the placed
design of run 04 was routed once more with every layer's capacity cut by 85%.
The report then held 20,000 congested cells, so an empty report means no
congestion rather than an unread file. The clock tree, hold repair and
detailed routing were not run.
