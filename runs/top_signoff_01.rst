top_signoff_01: whole sign-off of the routed top
================================================

The sign-off command ran whole on the top (``signoff run
signoff/stlb_top.toml --record``), in all three modes, on the layout of
top_route_06 (frozen RTL, routed slice of slice_signoff_01 as its hardened
block). It took 54 minutes.

Verdict: ``SIGNOFF FAIL``. Twelve checks passed: lock, design, bench,
coverage, gatesim (24 of 24 runs on the synthesized and the final netlist),
size, equiv, rtl, placement, macros, grid and goals. The rest, in three
groups::

    OPEN  routing   1 open (net17115), 7 cut, end-of-line and spacing markers
    FAIL  lvs       6 shorts, 1 open
    FAIL  drc       M5.S.2, M6.S.2, V4.S.1-2-3 at (219.5, 147 to 152) um
    ERROR parasitics  [ERROR STA-1670] .../parasitics/SS.spef line 3516928, syntax error
    ERROR slack, corners, clocks, electrical, sdc, constrained, exceptions,
          power, ir  (the same SPEF)
    FAIL  crossings 32 crossings u_sliceN.scan_out (asynchronous) to
                    g_scan[N].u_scan_stage_out (clk), func and capture
    FAIL  structure 10 unread AXI inputs
    FAIL  levels    build/signoff/stlb_slice/report.json says FAIL
    OPEN  mutants   25 of 30 (bar 26)

The first group comes from the detailed route, which ended with 24
violations (top_route_06). They sit mostly at the east end of the
reverse-index row, where the band's M5 and M6 crowd. The second group is one
fault: sign-off's own extraction wrote a net whose ``*CONN`` section is empty,

    *D_NET *59956 0.00660355
    *CONN
    *CAP

and its timer refused the file, so no timing, power or drop check of the top
ran. We list it as a fault of the command (``tool:`` rows), though the route's
open and shorts are the likely trigger. The crossings come from the slice's
timing views, which are written with ``test_mode`` at 0 and so give
``scan_out`` no arc behind its gate. The unread inputs are the byte-address
bits below the word and the protection bits, which the interface
specification ignores; they are allowed in the configuration since this run.
The levels check reads the slice's run, which fails its gate simulation.

=====================================  ================  ==================
Figure                                 Limit             Measured
=====================================  ================  ==================
Cells synthesized, placed              60,000 (top)      53,629, 96,008
Cells of all levels                    n/a               235,458
Die area                               140,302.6 um²     140,302.6 um²
Router violations (sign-off's count)   0                 27
DRC markers                            0                 8
Gate-level runs                        all pass          24 of 24
Setup, hold, IR drop                   see pending       not run (SPEF)
=====================================  ================  ==================

The next work, in order: close the band's route (room on M5 and M6 at the
east end of the row), write the slice's views with ``test_mode`` free, and
run the top whole again, which will also show whether the SPEF fault stays
once the route is clean.
