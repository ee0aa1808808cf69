top_signoff_06: release 1.3 from one make signoff
=================================================

``make signoff RECORD=1`` ran in a clean clone of commit cb53577 with an
empty build folder: the slice's flow to GDS and views, the sign-off command
whole on the slice (slice_signoff_06), the top's flow (the layout of
top_route_25), the sign-off command whole on the top (top_signoff_06), then
``make checks``, ``make flat`` and ``make flat-bad-inputs``. Both levels'
DEFs are identical to those of slice_route_05 and top_route_25, built in a
separate folder. The clone started at 12:45 and the top's whole run ended at
13:54.

Slice, slice_signoff_06::

    PASS  equiv        6 of 6 items passed, 74 s
    PASS  lvs          7 of 7 items passed, 126 s
    PASS  slack        54 of 54 items passed, 390 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  gatesim      24 of 24 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  ir           2 of 2 items passed, 753 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top, top_signoff_06, with the slice's run as its block::

    PASS  equiv        6 of 6 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 592 s
    PASS  slack        54 of 54 items passed, 600 s
    PASS  gatesim      24 of 24 items passed, 940 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  mutants      2 of 2 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 1533 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS stlb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ================  ================
Figure                                 slice_signoff_06  top_signoff_06
=====================================  ================  ================
Setup, SS (worst mode)                 +11.7 ps          +38.9 ps
Hold, FF                               +11.6 ps          +5.6 ps
Static IR drop, TT                     0.30% (2.10 mV)   2.31% (16.2 mV)
Power, test=workload, TT               94.3 mW           481.5 mW
Placed cells                           55,500            95,180
Lines and branches covered             98.9%, 98.9%      99.5%, 99.5%
Mutants caught, all and control        96.7%, 100%       90.0%, 95%
=====================================  ================  ================

The project's checks in the same run::

    CHECK PASS scan_shift_slice      (8 chains, 10517 scan flops)
    CHECK PASS scan_shift_top        (40 chains, 18731 scan flops)
    CHECK PASS four_state_rtl
    CHECK PASS four_state_netlist
    CHECK PASS cells_slice           (SLVT 8.4%, starting utilization 63.7%)
    CHECK PASS cells_top             (SLVT 17.4%; 11.1% of the whole block)
    CHECK PASS clock_insertion       (skew 93.2 ps SS, 56.3 ps FF; insertion 502.8 ps SS)
    CHECK PASS flat_timing           (setup +33.2 ps, hold +4.6 ps, no slice pin over budget)

The last step, ``make flat-bad-inputs``, failed: its tightened copy of the
slice configuration is checked by a guard that still looked for the old
20 ps lookup hold budget, now 0 ps. With the guard fixed (commit 4691b30)
the same step was run again on the same build and passed (the tightened
budgets fail the flat check as they must). So the ``make signoff`` of commit
cb53577 ended with an error in a test of the check, not in a check.

In the clean clone there is no locked copy of the limits beside the
project, so the ``lock`` check was not applicable there; the limits in
``signoff/`` are unchanged from the lock.

Release 1.2 again
-----------------

Before these changes, one ``make signoff`` in a clean clone of commit
3282e70 (release 1.2) reproduced that release's figures exactly: ``SIGNOFF
PASS`` at the slice (27 checks, setup +19.5 ps, hold +10.7 ps) and at the top
(29 checks, setup +33.9 ps, hold +6.5 ps, IR 2.31%, 480.6 mW), every project
check passing but ``flat_timing``, which stood in ``signoff/pending``. That
run is top_signoff_05 (08:30 to 10:05).

The layout pictures in ``runs/images`` are of this release's build.
