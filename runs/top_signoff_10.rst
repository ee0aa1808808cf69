top_signoff_10: release 1.5 from one make signoff
=================================================

One ``make signoff RECORD=1`` in a clean clone of ``main`` at commit
0533895, with an empty build folder: the slice's flow to GDS and views, the
sign-off command whole on the slice (slice_signoff_10), the top's flow, the
sign-off command whole on the top (top_signoff_10), then ``make checks``,
``make flat``, ``make flat-bad-inputs`` and ``make power-table``. It started
at 06:46 and ended at 07:57 (71 minutes), exit status 0; a CI run of the
same commit ran beside it for its first ten minutes and was stopped, to keep
the two runs' memory apart. The layouts are those of run 02h of
top_power_02: the slice's floorplan places every pin where release 1.4 had
it, and the hand-off pin check passes on its LEF (574 pin shapes). The run
wrote ``runs/signoff.csv``, so its ``record`` checks were not applicable; in
the clean clone the ``lock`` check had no locked copy to compare.

Slice, slice_signoff_10::

    PASS  lvs          7 of 7 items passed, 189 s
    PASS  slack        54 of 54 items passed, 245 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  gatesim      24 of 24 items passed, 824 s
    PASS  power        3 of 3 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 915 s
            note: survivor 19 (all): rtl/stlb_miss_queue.sv:194: '!(|members)' stuck at 0, ...
    PASS  ir           2 of 2 items passed, 943 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top, top_signoff_10, with the slice's run as its block::

    PASS  slack        54 of 54 items passed, 726 s
    PASS  lvs          7 of 7 items passed, 747 s
    PASS  gatesim      24 of 24 items passed, 1049 s
    PASS  power        3 of 3 items passed, 1148 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  mutants      2 of 2 items passed, 1637 s
            note: survivors were not tried for equivalence: yosys exited with -9: ...
    PASS  drc          3 of 3 items passed, 1759 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Project checks::

    SCAN SHIFT PASS: 8 chains, 10517 scan flops at this level, longest chain 1315, 0 misses
    SCAN SHIFT PASS: 40 chains, 18731 scan flops at this level, longest chain 2342, 0 misses
    CHECK PASS four_state_rtl
    CHECK PASS four_state_netlist
    pass SLVT 9.4% of the standard cells, at most 32.0%
    pass starting utilization 63.7% (7775 um2 of standard cells in 12206 um2 of rows), within 60.0 to 66.0%
    pass SLVT 17.4% of the standard cells, at most 32.0%
    pass SLVT 11.8% of the 322783 standard cells of the top and 4 slices, at most 32.0%
    CHECK PASS clock_insertion
    CHECK OPEN flat_timing: missed, listed in signoff/pending
    FAIL func slow u_slice3 output max: 1 pins of event_corrected+event_uncorrectable+init_done over budget, worst event_corrected[0] by 5.9 ps
    FAIL func slow u_slice0 output max: 1 pins of lookup_ready over budget, worst lookup_ready[0] by 27.0 ps

The broken-input tests of the flat checks passed. The slice's survivor 19 is
survivor 18 of release 1.4's draw, the same mutant, which ``make
mutant-proofs`` proves to change no output under the slice's port rules
(slice_mutants_01); the draw's numbers moved with the memory wrappers' new
lines. The top's survivors are those of release 1.4 (1, 11, 27 and 106).

``make pin-assignment`` on this run's slice DEF gives the same pin page as
on release 1.4's (commit f401eea), apart from the DEF's path in its header.
The committed slice page had been written at release 1.0 and differed from
release 1.4's layout in 124 rows; it is now the page of this run.

======================================  ================  ====================
Figure                                  slice_signoff_10  top_signoff_10
======================================  ================  ====================
Setup, SS (worst mode)                  +24.3 ps          +36.7 ps
Hold, FF                                +9.1 ps           +3.3 ps
Static IR drop, TT                      0.25% (1.77 mV)   2.17% (15.2 mV)
Power, test=workload, TT                88.4 mW           411.4 mW (goal 433)
Placed cells                            56,725            95,883
Lines and branches covered              98.9%, 98.9%      99.5%, 99.5%
Mutants caught, all and control         96.7%, 100%       90.0%, 95%
Lookups per cycle, hit latency          8, 10 cycles      8, 10 cycles
Invalidation acknowledge                9 cycles          9 cycles
SLVT share                              9.4%              17.4% (block 11.8%)
Flat insertion, SS and FF               (block)           468.9, 288.9 ps
Flat skew, SS and FF                    (block)           69.4, 38.7 ps
Flat setup; hold func, shift, capture   (block)           +37.2; +4.9, +4.8, +4.8 ps
======================================  ================  ====================

The top's hold at FF is +3.3 ps against +5.4 ps in release 1.4, and the
slice's +9.1 ps against +11.6 ps; both are thin.
