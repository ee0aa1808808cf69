top_signoff_08: release 1.4 from one make signoff
=================================================

Two whole ``make signoff`` runs, each in a clean clone of ``main`` with an
empty build folder: the slice's flow to GDS and views, the sign-off command
whole on the slice, the top's flow, the sign-off command whole on the top,
then ``make checks``, ``make flat`` and ``make flat-bad-inputs``.

* top_signoff_07 (with slice_signoff_07): plain ``make signoff`` on commit
  ebd2521, release 1.3. It started at 16:41 and ended at 18:28, exit status
  0, sharing the machine with the layout runs of top_route_26. The
  sign-off's ``record`` check compared every figure with ``runs/signoff.csv``
  of release 1.3 and found them equal at both levels (18 of 18 items each),
  so the release reproduces exactly from a clean checkout. Every project check
  and the broken-input tests passed.
* top_signoff_08 (with slice_signoff_08): ``make signoff RECORD=1`` on commit
  b4eeb3e, the layout of top_route_26 (the clock gates' nets on the default
  routing rule). It started at 18:16 and ended at 19:40, exit status 0; for
  its first twelve minutes top_signoff_07 still ran beside it. Both DEFs are
  identical to those of the separately built runs (slice_route_05 and
  top_route_26). It wrote ``runs/signoff.csv``, so its ``record`` check was
  not applicable.

Slice, slice_signoff_08::

    PASS  equiv        6 of 6 items passed, 105 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  slack        54 of 54 items passed, 621 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  gatesim      24 of 24 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 893 s
    PASS  ir           2 of 2 items passed, 1148 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top, top_signoff_08, with the slice's run as its block::

    PASS  equiv        6 of 6 items passed, 170 s
    PASS  slack        54 of 54 items passed, 803 s
    PASS  lvs          7 of 7 items passed, 814 s
    PASS  gatesim      24 of 24 items passed, 1137 s
    PASS  ir           2 of 2 items passed, 1608 s
    PASS  mutants      2 of 2 items passed, 1892 s
    PASS  drc          3 of 3 items passed, 2026 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The same lines of top_signoff_07 end in ``PASS record 18 of 18 items
passed`` and ``SIGNOFF PASS stlb_top: 29 passed``.

=====================================  ================  ================  ================
Figure                                 slice_signoff_08  top_signoff_07    top_signoff_08
=====================================  ================  ================  ================
Setup, SS (worst mode)                 +11.7 ps          +38.9 ps          +41.0 ps
Hold, FF                               +11.6 ps          +5.6 ps           +5.4 ps
Static IR drop, TT                     0.30% (2.10 mV)   2.31% (16.2 mV)   2.31% (16.2 mV)
Power, test=workload, TT               94.3 mW           481.5 mW          481.7 mW
Placed cells                           55,500            95,180            95,398
Lines and branches covered             98.9%, 98.9%      99.5%, 99.5%      99.5%, 99.5%
Mutants caught, all and control        96.7%, 100%       90.0%, 95%        90.0%, 95%
=====================================  ================  ================  ================

slice_signoff_07 gave the same slice figures as slice_signoff_06 and 08.
The top's worst setup path of top_signoff_08 runs between two core ports'
request queues (``u_core_port3`` to ``u_core_port6``), and its worst hold
is the input ``core4_req_data[24]`` into its port register.

The project's checks in top_signoff_08::

    CHECK PASS scan_shift_slice      (8 chains, 10517 scan flops, longest 1315)
    CHECK PASS scan_shift_top        (40 chains, 18731 scan flops, longest 2342)
    CHECK PASS four_state_rtl
    CHECK PASS four_state_netlist
    CHECK PASS cells_slice           (SLVT 8.4%, starting utilization 63.7%)
    CHECK PASS cells_top             (SLVT 17.5%; 11.2% of the whole block)
    CHECK PASS clock_insertion       (skew 94.1 ps SS, 57.7 ps FF; insertion 503.5 ps SS, 304.7 ps FF)
    CHECK PASS flat_timing           (setup +33.5 ps, hold +4.4 ps func and +3.4 ps shift and capture, no slice pin over budget)

and the broken-input tests of ``make flat-bad-inputs`` failed as they must
(a detached clock pin: 20 clock pins not reached; tightened budgets: the
lookup inputs over budget at SS and the response outputs at FF). The mutant draw's own proofs of the survivors
were not run: its equivalence step ran out of memory (exit -9) in both
runs; the survivors are treated in top_mutants_03.
