top_place_05: a buffer at every switching port
================================================

Sign-off's electrical check asks for a buffer at each port that switches, and
the slice's placement stage already puts one there. The top's stage now does
the same before repair, and it also reports as the slice's does: cells by
threshold, slack on the global routes as well as on placement, and the
congested routing cells. RTL (20:50 UTC), slice views (20:23), guides and
scan order are those of top_place_04.

Lines from the reports (the repair and global-route lines are in
``tools/logs/top_place.txt``)::

    cells 75222
    cells_SLVT 16153 21.5%
    setup_worst_slack_ps -290.7
    setup_tns_ps -15673.4
    hold_worst_slack_ps -0.1
    band_utilization_pct 50.3
    routed_setup_worst_slack_ps -297.9
    routed_setup_tns_ps -8773.2
    congested_gcells 0

=====================================  ==========  ==========
Figure                                 Run 04      Run 05
=====================================  ==========  ==========
Placed cells (no taps)                 75,200      75,222
SLVT share                             22%         21.5%
Worst setup slack (ps)                 -253.6      -290.7
TNS (ps)                               -13,205     -15,673
Worst hold slack, ideal clocks (ps)    -10.2       -0.1
Wires across the row end, x = 218.4    1,357       1,356
Congested routing cells                0           0
=====================================  ==========  ==========

The port buffers cost 37 ps on the worst path, ``u_slice3/scan_out`` to
``scan_out[30]``, and 2.5 ns of TNS, nearly all on paths that go from a port
straight to a slice pin or back (``scan_out``, ``scan_en``, ``rst_n``), which
no placement can close (top_place_02). The buffers lengthen the input paths
enough to clear the hold misses of ideal clocks. On global-route parasitics
the worst slack is 7 ps lower and TNS 6.9 ns better than on placement
estimates.

The clock tree, hold repair and routing were not run.
