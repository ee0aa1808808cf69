top_signoff_09: a release candidate whose slice pins had moved
===============================================================

One ``make signoff RECORD=1`` in a clean clone of ``main`` at commit
7109f02, with an empty build folder: the slice's flow to GDS and views, the
sign-off command whole on the slice (slice_signoff_09), the top's flow, the
sign-off command whole on the top (top_signoff_09), then ``make checks``,
``make flat`` and ``make flat-bad-inputs``, and the power table. It started
at 05:07 and ended at 06:29 (81 minutes); for its last twelve minutes the CI
run of the same commit ran beside it. The layouts are those of run 02e of
top_power_02 (both DEFs and the flat reports are the same as that run's).

Both levels pass, but this layout is not release 1.5: its slice's pins are
not where release 1.4 had them. The pin placer had put 200 of the slice's
528 signal pins elsewhere inside their zones, following the netlist with the
memory clock gates: its slice pin page differs from release 1.4's (written
from commit f401eea's DEF) in 200 rows, and the hand-off pin check fails on
its LEF. The slice's
floorplan now places every pin from the pin reference (commit 98dec48), and
release 1.5 is the whole run of that layout, top_signoff_10.

The run ended with exit status 2 at its last step, the
power table: its script added the top's own instances only, while a whole
top run counts each slice at its own run's power, so the groups (58.98 mW)
did not add up to the figure (413.64 mW). The script now counts each
hardened block at its own run's figure (commit 000985a); run on this run's
outputs, it gives the tables of top_power_02. It wrote ``runs/signoff.csv``,
so its ``record`` checks were not applicable; in the clean clone the
``lock`` check had no locked copy to compare.

Slice, slice_signoff_09::

    PASS  slack        54 of 54 items passed, 261 s
    PASS  drc          3 of 3 items passed, 1041 s
    PASS  gatesim      24 of 24 items passed, 1061 s
    PASS  power        3 of 3 items passed, 1136 s
    PASS  mutants      2 of 2 items passed, 1165 s
            note: survivor 19 (all): rtl/stlb_miss_queue.sv:194: '!(|members)' stuck at 0, ...
    PASS  ir           2 of 2 items passed, 1205 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top, top_signoff_09, with the slice's run as its block::

    PASS  slack        54 of 54 items passed, 986 s
    PASS  lvs          7 of 7 items passed, 1077 s
    PASS  gatesim      24 of 24 items passed, 1440 s
    PASS  power        3 of 3 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 2052 s
            note: survivors were not tried for equivalence: yosys exited with -9: ...
    PASS  drc          3 of 3 items passed, 2159 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Project checks::

    CHECK PASS scan_shift_slice
    CHECK PASS scan_shift_top
    CHECK PASS four_state_rtl
    CHECK PASS four_state_netlist
    CHECK PASS cells_slice
    CHECK PASS cells_top
    CHECK PASS clock_insertion
    CHECK OPEN flat_timing: missed, listed in signoff/pending
    FAIL func slow u_slice2 output max: 1 pins of lookup_ready over budget, worst lookup_ready[0] by 91.9 ps
    FAIL func slow u_slice1 input max: 1 pins of scan_en+test_mode+scan_in+scan_out over budget, worst scan_in[7] by 5.2 ps

The broken-input tests of the flat checks passed. The slice's survivor 19 is
survivor 18 of release 1.4's draw, the same mutant, which ``make
mutant-proofs`` proves to change no output under the slice's port rules
(slice_mutants_01); the draw's numbers moved with the memory wrappers' new
lines. The top's survivors are those of release 1.4 (1, 11, 27 and 106).

======================================  ================  ================
Figure                                  slice_signoff_09  top_signoff_09
======================================  ================  ================
Setup, SS (worst mode)                  +18.8 ps          +24.0 ps
Hold, FF                                +8.9 ps           +4.5 ps
Static IR drop, TT                      0.24% (1.67 mV)   2.18% (15.2 mV)
Power, test=workload, TT                88.7 mW           413.6 mW
Placed cells                            56,264            93,386
Lines and branches covered              98.9%, 98.9%      99.5%, 99.5%
Mutants caught, all and control         96.7%, 100%       90.0%, 95%
Lookups per cycle, hit latency          8, 10 cycles      8, 10 cycles
Invalidation acknowledge                9 cycles          9 cycles
SLVT share                              11.3%             16.3% (block 12.8%)
Flat insertion, SS and FF               (block)           484.3, 290.2 ps
Flat skew, SS and FF                    (block)           75.2, 40.9 ps
Flat setup; hold func, shift, capture   (block)           +15.7; +5.1, +5.1, +5.1 ps
======================================  ================  ================

The top's hold at FF is +4.5 ps against +5.4 ps in release 1.4, and the
slice's +8.9 ps against +11.6 ps; both are thin.
