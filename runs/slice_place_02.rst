slice_place_02: placed timing of the slice RTL
==============================================

The RTL of the working tree at 20:05 UTC was synthesized, placed on the
designed floorplan and timed at the slow corner. Synthesis gave 44,271 cells
(10,434 registers, 1,505 clock gates), against the estimate of 62,000 and the
roughly 110,000 cells that sign-off fits on this machine. After the scan swap,
stitching and repair the slice holds 49,216 cells, of which 7.7% are SLVT.

Lines from the reports::

    scan: 10434 flops in 8 chains of 1304 1304 1304 1305 1304 1304 1304 1305
    setup_worst_slack_ps 27.4
    hold_worst_slack_ps -10.7

Synthesis expected the clock to be met with 2 ps to spare. The global route
found no overflow, and its most crowded cell, at the east tag columns,
asked for 109% of what detailed routing fills with ease.

The binding paths start at ports: ``inject_mask`` into the maintenance
unit's fill tag word (+27.4 ps), ``maint_data`` into both sub-banks'
``lookup_ready`` (+30.7 ps), and the ``scan_en`` tree into the sub-banks'
select registers (+37.6 ps). The ``scan_en`` paths are timed only because the
flow leaves the scan controls free. Sign-off holds them by case analysis.

==========================  ==========  ==========
Figure                      Run 01      Run 02
==========================  ==========  ==========
Cells placed                49,341      49,216
Worst setup slack (ps)      +21.7       +27.4
TNS (ps)                    0           0
Peak routing demand         113%        109%
==========================  ==========  ==========

Run 03 repeated the flow on the RTL of 20:21 UTC (44,284 cells after
synthesis, 49,560 placed, 9.0% SLVT). Its worst path is ``maint_data`` into
``lookup_ready`` at +20.5 ps, and the worst register-to-register path, from
the sub-bank's compare stage into the maintenance unit's report word, has
+22.1 ps. The port paths use this much of their half cycle inside the slice:

===============  ======================================
Port group       Time inside the slice (ps, of 450)
===============  ======================================
maint_data       405
rst_n            375
inject_mask      371
maint_valid      321
lookup_valid     308
lookup_ready     305 (output arrival)
report_data      239 (output arrival)
lookup_data      171
===============  ======================================

``maint_data``, ``inject_mask`` and ``walk_ready`` feed logic before their
first register, so the top's budget for them can't grow past what the slice
leaves.

The sign-off command's early check (``--early`` on run 03's placed DEF, with
port entries of 0 to 0.45 ns in ``func`` and 0 to 4 ns in ``shift`` and
``capture``) passed the lock, placement, exceptions, constrained and sdc
checks in every mode and corner::

    PASS  exceptions   3 of 3 items passed, 612 s
    PASS  constrained  26 of 26 items passed, 613 s
    PASS  sdc          29 of 29 items passed, 614 s

The clock tree, hold repair and routing were not run, and the slack figures
rest on the SRAM models' typical view with its 10% derate.
