top_mutants_02: checks for the response marks and the sub-bank's stall
======================================================================

The top's draw of top_mutants_01 caught 24 of 30 mutants (80%, the bar is
85%). This round adds testbench checks for three of the six survivors, each
tried on a hand copy of the RTL with that one mutant, built without
assertions as the draw reads the RTL. The whole draw then ran in the top's
whole sign-off (top_signoff_03) and caught 27 of 30 (90%) and 19 of 20 in
control logic, so the bar of 85% is met.

=======  ============================================================  ====================================
Number   Change (RTL line)                                              Hand copy with the new checks
=======  ============================================================  ====================================
1        ``acked[3]`` stuck at 0                                       not tried
         (``stlb_fill_table.sv``, block match)
2        a push's slot mark lost in core 4's response buffer           caught in every one of the 9 slots
         (``stlb_response_buffer.sv``, ``next_slot_mark``)
11       a bit of ``remembered_full_group`` inverted                   not tried
         (``stlb_sequencer.sv``)
20       bit 4 of ``queue_marked`` ignored (``stlb_top.sv``)           caught by 2 of 18 trials
27       slice 1's ``init_done`` one cycle early (``stlb_slice.sv``)   argued in top_mutants_01
28       the in-flight count one low (``stlb_subbank.sv``)             caught in bank 3
=======  ============================================================  ====================================

Response marks (2 and 20)
-------------------------

``test=race_invalidate`` now ends with ``race_marked_queue``. Old hits of a
page in bank 4 wait in response queue 4 behind the fault answers of a group
of misses when an invalidation marks them. A reset of the block before each
trial puts core 4's buffer at a known slot, and one to nine held answers pad
it to each of its nine storage slots. Core 4 then holds ``rsp_ready`` low and
takes one answer in four. For mutant 20 a late hit of bank 5 keeps the old
hit in queue 4 while nothing else is marked, and core 4 pauses for three
cycles. The existing rule of the interface specification (section Requests
that meet: no HIT of the old translation after the acknowledge) judges them.
Lines of the hand copies::

    ERROR edge 41756: core4 vpn 753fe3601 asid 0d88 ... HIT ppn 3a183b0 ... not allowed   (2, slot 0)
    ERROR edge 48820: core4 vpn c9bfb2dcb asid 0d88 ... HIT ppn 1dbcb91 ... not allowed   (20)

Holding ``rsp_ready`` low alone can't fill queue 4, because a core's buffer
reserves a slot for every request it sends and never stops the queue; the
queue fills only when answers meet at core 4's arbiter. Mutant 20 is caught
by 2 of the 18 trials only, which depend on exact pipeline timing. Mutant 2
in the form that loses the mark on a push in a cycle in which core 4 also
takes an answer still passes.

In-flight count (28)
--------------------

The interface specification's section Slice handshakes now states the rule
that the RTL keeps: a sub-bank holds a lookup from the edge that takes it
until ``response_valid`` carries its answer, and ``lookup_ready`` is also low
in the cycle after any cycle in which it holds 15 or more. With all 16 miss
entries waiting for walks, a waiting lookup is therefore taken only after two
of their fills are answered. ``outstanding_walks`` in ``test=race_merge``
releases one fill per bank and requires no walk of the waiting lookup within
40 cycles, then a second fill and its walk within 40 cycles. On the RTL the
walk came 10 cycles after core took the second answer, in all eight banks.
The hand copy failed::

    ERROR edge 13549: bank 3 took a lookup with one miss entry free

The bounds are 40 cycles because the specification gives no internal
latency of the top.

Not done
--------

Mutant 1 needs a block's acknowledge time while a fill of the page is in
flight, which the specification leaves open. Mutants 11 and 27 were read,
not tested. The twelve runs take 19.9 s together, against 19.4 s before.
