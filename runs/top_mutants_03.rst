top_mutants_03: proofs for survivors 11 and 27, and what 1 and 106 leave
=========================================================================

The top's draw in top_signoff_06 caught 27 of 30 mutants (90%, bar 85%) and
19 of 20 in control logic (95%, bar 70%). Four survive, the same four as in
top_mutants_02:

======  ===================================================================  ==========================================
Number  Change (draw)                                                        Outcome here
======  ===================================================================  ==========================================
1       ``u_fill_table.acked[3]`` stuck at 0 in ``!acked[entry]`` of the     no rule of the specification breaks;
        block match (``stlb_fill_table.sv``)                                 stays a survivor
11      bit 2 of ``remembered_valid | remembered_slot`` inverted in          proved to change no output
        ``remembered_full_group`` (``stlb_sequencer.sv``)
27      ``&subbank_init_done`` stuck at 1 in slice 1's ``init_done``         proved to change no output
        (``stlb_slice.sv``)
106     ``u_fill_table.valid[1]`` stuck at 1 in ``free_available``           no rule of the specification breaks;
        (control draw)                                                       stays a survivor
======  ===================================================================  ==========================================

``make mutant-proofs`` (``flow/mutants/mutant_proofs.py``) runs both proofs
from the RTL as it stands. It builds each mutated copy by changing the one
line that the draw names, and stops if that line is not found exactly once.
Each proof also runs on a broken copy, where it must fail, and an undecided
proof, a time-out or a missing verdict fails its item. Its run on the RTL of
commit b4eeb3e (unchanged since release 1.3) took under three minutes::

    PASS  m11 mutant: dsec of the RTL's sequencer and the sequencer with mutant 11: equivalent, expected equivalent (4 s)
    PASS  m11 control: dsec of the RTL's sequencer and the control copy (bit 3 inverted): not equivalent, expected not equivalent (10 s)
    PASS  m27 rtl: sby prove of the invariants on the RTL: PASS, expected PASS (34 s)
    PASS  m27 commands: sby prove of the invariants on control A (commands reach u_slice1 in its sweep): FAIL (maint_same, quiet_in_sweep failed), expected FAIL on maint_same (37 s)
    PASS  m27 late: sby prove of the invariants on control B (u_slice1 reset one edge late): FAIL (sweeps_equal failed), expected FAIL or UNKNOWN (41 s)
    PASS  m27 late_ports: sby bmc (abc bmc3) of ports_same alone on control B: FAIL in a trace of 259 steps, expected FAIL (31 s)
    6 passed, 0 failed

Both proofs start from every register at 0, as the draw's own proofs do.
Sign-off still counts 11 and 27 as survivors, because its own one-minute
proof of each stays undecided; the figures above are unchanged by this work.

Survivor 11
-----------

The sequencer alone, with every input free, is proved sequentially equal to
a copy with the mutant (ABC's ``dsec``). This is a stronger claim than the
top needs, where other units drive those inputs. The remembered slots fill
in order and are cleared together, so the pattern ``1011`` never occurs;
the mutated register therefore stays 0 wherever the RTL's does. The control
inverts bit 3 instead, which sets the flag after the third remembered block,
and ``dsec`` finds a difference at frame 21. The project's equivalence
checker did not decide this pair (see ``tools/README.rst``), nor did ABC's
``pdr`` on a miter of the two copies after 900 s.

Survivor 27
-----------

The mutant loads slice 1's ``init_done`` with 1 in the first cycle after
reset, about 256 cycles before the sweep of its sub-banks ends.
top_mutants_01 called it one cycle early; that was wrong. Three cells read
the register in the flattened RTL: the sequencer's ``ports_open`` term
(``slice_init_done == '1``) and the slice maintenance unit's ``start`` and
``arrival_slot``.

SymbiYosys proves by k-induction (``smtbmc yices``) eight invariants on
``stlb_top`` with every input free. The memories, the clock gate and the AXI
register block are cut out, with their outputs free. A register ``m`` that
loads ``u_slice1.rst_n`` stands for the mutant's register. Two invariants
carry the claim (``flow/mutants/top_init_invariants.sv``):

* ``ports_same``: wherever ``m`` and the RTL's ``init_done`` differ, slices
  0, 2 and 3 are not all done, so ``ports_open`` reads the same;
* ``maint_same``: in those states slice 1's maintenance queue is empty and no
  command reaches it, so ``start`` and ``arrival_slot`` are 0 either way.

Six more make the set inductive: equal slice resets, equal sweep counters in
all eight sub-banks, equal ``init_done`` in the four slices, and a sequencer
that stays idle until the sweeps end. Since both readers give the same value
in every state where the two registers differ, the mutated top steps exactly
as the RTL does. That last step is an argument from the invariants; the tool
proves the invariants on the RTL only. Control A feeds slice 1 commands
during its sweep (``maint_same`` fails at step 2); control B resets slice 1
one edge late, where ``sweeps_equal`` fails and a 259-step trace breaks
``ports_same`` alone, so the proof rests on the four sweeps ending in one
cycle.

Survivors 1 and 106
-------------------

No check was added for either, because no rule of the specification is
broken by them:

* Mutant 1 makes a block of page P also wait while fill-table entry 3 holds
  an acknowledged and inserted fill of P, while its reverse victim's
  invalidation is pending or for the entry's one retiring cycle. The only
  effect at the ports is a later block acknowledge. The specification's
  section Races (rule 2) says that a block waits until the table holds no
  such fill of its page, which read literally is what the mutant does; the
  protocol (section Blocks, step 2) describes the RTL's shorter wait. The one
  time bound on an acknowledge, in the interface specification's section
  Shootdowns, holds only with no fill of that page in flight. A bounded search
  on the sequencer alone shows the mutant observable at frame 9, so it is no
  equivalent mutant either. **The specification and the protocol differ
  here**; the owners have to decide which wait the block should have.
* Mutant 106 leaves the fill table seven usable entries of eight. An eighth
  enclave fill in flight, and any fill behind it, is sent later. No document
  gives the table's size or a fill rate or latency, and ``walk_fill_ready``
  may be low at any time, so no check follows from the specification.
  ``dsec`` finds the sequencer not equal, as expected for a timing change.

Both stay listed as survivors in the README and the integration notes.
