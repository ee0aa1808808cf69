top_signoff_11: release 1.6 from one make signoff
=================================================

One ``make signoff RECORD=1`` in a clean clone of ``main`` at commit
06bde61, with an empty build folder: the slice's flow to GDS and views, the
sign-off command whole on the slice (slice_signoff_11), the top's flow, the
sign-off command whole on the top on four cores (top_signoff_11), then
``make checks``, ``make flat``, ``make flat-bad-inputs`` and ``make
power-table``. It started at 23:29 and ended at 02:16 (166 minutes), exit
status 0. The slice's flow and views took 3 minutes, its sign-off 16, the
top's flow 9 and the top's sign-off 135; nothing else ran beside it for its
first 153 minutes, and a CI run of a later commit with the same code started
in another clone for its last 13. The layouts are those of top_route_27c with
the routed ECO of top_route_28: the same slice, and at the top four resized
cells on the path to ``u_slice1/lookup_data[46]``. The run wrote
``runs/signoff.csv``, so its ``record`` checks were not applicable; in the
clean clone the ``lock`` check had no locked copy to compare.

Two earlier tries of this release did not finish. In a clean clone of
commit c1acf53 the slice passed whole, and the top's sign-off on all cores
was killed by the kernel for want of memory (a 13.5 GB sign-off process
beside a 10.5 GB equivalence run of its mutant draw); the Makefile has run
the top's sign-off on four cores since commit 9234a9c. A clean clone of that
commit passed the slice whole and was stopped with the machine during the
top's sign-off. A clean clone of commit f3180f4, the layout of top_route_27c
with its one budget pin listed, was stopped by hand after its slice passed,
when top_route_28 had met every budget.

Slice, slice_signoff_11::

    PASS  equiv        6 of 6 items passed, 181 s
    PASS  slack        54 of 54 items passed, 198 s
    PASS  drc          3 of 3 items passed, 732 s
    PASS  gatesim      24 of 24 items passed, 789 s
    PASS  rtl          7 of 7 items passed, 812 s
            note: not a full proof: 55 of 32807 compare points rest on 20000 random cycles (g_subbank[0].u_subbank.syndrome_parity[0], ...)
    PASS  mutants      2 of 2 items passed, 900 s
            note: survivor 18 (all): rtl/stlb_miss_queue.sv:194: '!(|members)' stuck at 0, in the logic of g_subbank[1].u_miss_queue.answer_active
    PASS  power        3 of 3 items passed, 907 s
    PASS  ir           2 of 2 items passed, 967 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top, top_signoff_11, with the slice's run as its block::

    PASS  slack        54 of 54 items passed, 1677 s
    PASS  bench        15 of 15 items passed, 2371 s
    PASS  ir           2 of 2 items passed, 2880 s
    PASS  routing      6 of 6 items passed, 3942 s
    PASS  gatesim      24 of 24 items passed, 4873 s
    PASS  drc          3 of 3 items passed, 7864 s
    PASS  mutants      2 of 2 items passed, 8101 s
            note: survivor 1 (all): rtl/stlb_fill_table.sv:93: u_sequencer.u_fill_table.acked[3] stuck at 0 in '!acked[entry]', ...
            note: survivor 27 (all): rtl/stlb_slice.sv:233: '&subbank_init_done' stuck at 1 in 'init_done <= 1'b0;', ...
            note: survivor 28 (all): rtl/stlb_response_buffer.sv:139: ... slot_age[14] stuck at 0 in 'slot_age[slot] >= 2'd2', ...
            note: survivor 29 (all): rtl/stlb_response_buffer.sv:142: 'push_age == 2'd3' stuck at 1, ...
            note: survivor 97 (control): rtl/stlb_response_buffer.sv:137: '!(from_storage && read_pointer == POINTER_W'(slot))' stuck at 0, ...
            note: survivor 98 (control): rtl/stlb_response_buffer.sv:111: 'read_pointer == POINTER_W'(slot)' stuck at 1 ..., next_slot_mark
            note: survivor 100 (control): rtl/stlb_marked_fifo.sv:140: '!(from_storage && read_pointer == POINTER_W'(slot))' stuck at 1 ..., next_slot_age
            note: survivor 108 (control): rtl/stlb_fill_table.sv:66: u_sequencer.u_fill_table.valid[1] stuck at 1 ..., free_available
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Project checks::

    SCAN SHIFT PASS: 8 chains, 10517 scan flops at this level, longest chain 1315, 0 misses
    SCAN SHIFT PASS: 40 chains, 19420 scan flops at this level, longest chain 2428, 0 misses
    CHECK PASS four_state_rtl
    CHECK PASS four_state_netlist
    pass SLVT 9.0% of the standard cells, at most 32.0%
    pass starting utilization 63.6% (7764 um2 of standard cells in 12206 um2 of rows), within 60.0 to 66.0%
    pass SLVT 16.4% of the standard cells, at most 32.0%
    pass SLVT 11.3% of the 329016 standard cells of the top and 4 slices, at most 32.0%
    CHECK PASS clock_insertion
    flat timing: PASS

The flat timing check passed with nothing in ``signoff/pending``: every flat
path meets, and every slice pin is within its group's budget, the closest
``lookup_ready[0]`` of ``u_slice1`` (an output, 2.2 ps) and
``lookup_data[46]`` of the same slice (9.3 ps). The broken-input tests of the
flat checks passed.

Mutants. The top's draw changed with the mended RTL's new lines: 26 of 30
caught (86.7%, bar 85%) and 16 of 20 control mutants (80%, bar 70%), against
90.0% and 95% in release 1.5. Survivors 1 and 27 are release 1.5's survivors
1 and 27: ``make mutant-proofs`` proves 27 to change no output
(top_mutants_03; its last run, 10 of 10 items passed, was on this RTL at
commit 2542a34), and 1 breaks no rule of the specification. Survivors 28, 29, 97, 98 and
100 lie in the answer ages and marks of the response buffers and queues, the
logic of the shootdown mend, and 108 in the fill table's free-entry search.
No test was written for them and none of them was proved equivalent; they
stand as a weakness of the bench against the marking rule. The slice's survivor 18 is
release 1.5's survivor 19, the same mutant under a new number, which ``make
mutant-proofs`` proves to change no output under the slice's port rules.

======================================  ================  ====================
Figure                                  slice_signoff_11  top_signoff_11
======================================  ================  ====================
Setup, SS (worst mode)                  +8.6 ps           +28.7 ps
Hold, FF                                +10.8 ps          +5.3 ps
Static IR drop, TT                      0.38% (2.66 mV)   2.18% (15.3 mV)
Power, test=workload, TT                88.8 mW           417.2 mW (goal 433)
Standard cells (layout)                 56,051            104,812
Lines and branches covered              98.9%, 99.0%      99.6%, 99.6%
Mutants caught, all and control         96.7%, 100%       86.7%, 80%
Lookups per cycle, hit latency          8, 10 cycles      8, 10 cycles
Invalidation acknowledge (bench)        9 cycles          9 cycles
SLVT share                              9.0%              16.4% (block 11.3%)
Flat insertion, SS and FF               (block)           493.9, 302.9 ps
Flat skew, SS and FF                    (block)           68.8, 39.0 ps
Flat setup; hold func, shift, capture   (block)           +22.6; +4.8, +4.4, +4.4 ps
Slice pins over budget, flat            (block)           0
======================================  ================  ====================

The invalidation acknowledge in the table is the sign-off's figure, the worst
of the bench's ``latency`` run with isolated lookups. The same run's
shootdown cases give the acknowledge with a stream of lookups, in the
bench's log (``build/signoff/stlb_top/bench/run.test=latency.log``)::

    NOTE shootdown_latency INV_PAGE under stream (worst of 1 to 8 cores): ack after edge 12
    NOTE shootdown_latency INV_PAGE under stream with a lookup of the page (worst of its cycles): ack after edge 12
    NOTE shootdown_latency BLOCK under stream, 2 copies (worst of 1 to 8 cores): ack after edge 11
    NOTE shootdown_latency BLOCK, 4 copies, nothing else running: ack after edge 8
    NOTE shootdown_latency BLOCK, 4 copies, with an answer waiting (worst of its lookup's cycles): ack after edge 11

Against release 1.5 (top_signoff_10): slice setup +8.6 ps (was +24.3), top
setup +28.7 ps (+36.7), top hold +5.3 ps (+3.3), flat setup +22.6 ps
(+37.2), power 417.2 mW (411.4), slice pins over budget 0 (2). The slice's
setup is thin: its worst paths run from the scan inputs through hold buffers
(top_route_27). The top's and the flat hold margins stay thin as well.
