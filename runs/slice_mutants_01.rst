slice_mutants_01: survivor 18 of the slice's draw changes no output
====================================================================

The slice's draw catches 29 of 30 mutants (96.7%, bar 85%) and 20 of 20 in
control logic (bar 70%). The one survivor is number 18, drawn in sub-bank 1:

======  ===================================================================  ==========================================
Number  Change (draw)                                                        Outcome here
======  ===================================================================  ==========================================
18      ``!(|members)`` stuck at 0 in the clear of ``answer_active``          proved to change no output under the
        (``rtl/stlb_miss_queue.sv:194``, ``g_subbank[1].u_miss_queue``)       slice's port rules; no test added
======  ===================================================================  ==========================================

Cause
-----

The term ends a fill's answers when the group being answered has no member
left. Members leave only through ``answer_load``, the leader is answered last,
and ``answer_active`` falls with that last answer whether or not the term is
there. The term is therefore needed only when a fill starts answering an entry
that holds no waiting leader. The maintenance unit raises ``answer_start`` for
every ``MAINT_FILL`` it starts, and reads ``read_valid`` only to decide whether
to write the page, so such a fill would be a second fill of one walk or a fill
of a walk that was never sent. With the mutant, the sub-bank's
``answer_busy`` and ``answer_pending`` then stay high.

We tried that once in a directed simulation of the slice alone, a scratch
run with Verilator that was not kept and not repeated on the project's
simulator: a
lookup in sub-bank 0 misses and walks, its fill answers it, and the same fill
is sent a second time. The RTL holds ``answer_busy`` for one cycle and takes
the next lookup, which misses and walks. The copy with the mutant keeps
``answer_busy`` high, and ``lookup_ready[0]`` stays low from the second cycle
after the edge that takes the second command for the rest of the run (some
140,000 cycles), so the sub-bank takes no further lookup, and a later fill of
it would wait on ``answer_busy``. The equivalence checker, which compares the
two with every input free from reset (it takes no rule on the inputs beyond
held constants), also finds them different, at ``lookup_ready[1]`` in frame
530 (see ``tools/README.rst``). The mutant can change an output, but only
after an input that the specification forbids:

* the *Naas-STLB interface specification*, section Walker port rules: the
  walker returns exactly one fill for each request, with the same
  ``{slice, subbank, entry}``, and no fill for a request it has not taken;
* the *Naas-STLB design specification*, section Misses, merging and fills:
  the sequencer turns each fill into a fill command for its slice.

No legal stimulus reaches the state, so no bench check was written for it.

Proof
-----

``make mutant-proofs`` (``flow/mutants/mutant_proofs.py --only slice18``)
proves that every state the slice reaches after its first reset has, in each
sub-bank, ``answer_active`` low, or the answered group's leader valid and at
the head of its own group. The mutated term is then 0 wherever it is read, and
the copy with the mutant takes the same steps as the RTL. The proof needs
these rules at the slice's ports (``flow/mutants/slice_fill_rules.sv``), and
leaves every other input free:

* a fill names a ``{subbank, entry}`` that the slice has sent on
  ``walk_data`` and the top has taken since the last reset, and that has had
  no fill since: the walker rule above, seen at the slice through the
  sequencer;
* at most four commands are sent without their acknowledge having been
  taken (interface specification, section Slice handshakes);
* the slice is reset before anything is judged (interface specification,
  section Resets).

Yosys reads the slice through ``read_slang`` with the memory macros cut out.
The miss decision, the merge and mark matches, the write-back flag, the probe
results and the large-page checks are cut as well, so their values are free
at every cycle. That adds behaviour and takes none away, so what holds on the
cut slice holds on the slice. The invariants are in
``flow/mutants/slice_fill_invariants.sv``. Besides the claim, they give every
walk one place from the allocation of its leader to the start of its fill
(push, ring, held request, walker, command FIFO, started fill), kept in the
proof's own registers from the slice's signals, so that no two walks can name
one entry. The rest count the ring, the free entries and the commands, and
tie the maintenance engine's states to its command. ABC's ``bmc3`` checks the
first frames and ABC's ``ind`` the inductive step over one frame. The same
proof runs on a copy with the mutant in both sub-banks. Two broken copies
must fail: control A drops the first rule's retirement of a walk at its fill,
so a walk may be filled twice, and control B lets merged misses send a walk of
their own. The whole ``make mutant-proofs`` on commit 5a7969f took 7 minutes 41
seconds beside a sign-off run at three cores, and its four items of the slice
about five minutes::

    PASS  slice18 rtl: bmc3 and ind of the invariants on the RTL: proved, expected proved (114 s)
    PASS  slice18 mutant: bmc3 and ind of the invariants on the copy with mutant 18 in both sub-banks: proved, expected proved (154 s)
    PASS  slice18 twice: bmc3 and ind of the invariants on the RTL, a walk allowed two fills (control A): not proved, expected not proved (19 s)
    PASS  slice18 walks: bmc3 and ind of the invariants on control B (merged misses also walk): not proved, expected not proved (18 s)

The six items of the top passed as in top_mutants_03, and the run closed with
``10 passed, 0 failed``.

=============================================  ============================  ===========================================
Item                                           Before                        After
=============================================  ============================  ===========================================
Survivor 18                                    unexplained                   proved to change no output under the rules
Slice draw, all and control                    29 of 30, 20 of 20            29 of 30, 20 of 20 (unchanged)
``make mutant-proofs``                         6 items, top only             10 items, top and slice
=============================================  ============================  ===========================================

The sign-off command still counts 18 as a survivor, because its own proof
works with every input free, where the mutant does differ. The slice's
function checks (``signoff run signoff/stlb_slice.toml --only
design,bench,coverage,mutants -j 3``) on commit 5a7969f, whose RTL and bench
are those of release 1.4, with hit latency 10 and acknowledge 9 cycles::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  mutants      2 of 2 items passed, 572 s
            note: survivor 18 (all): rtl/stlb_miss_queue.sv:194: '!(|members)' stuck at 0, in the logic of g_subbank[1].u_miss_queue.answer_active
    figures: bench_lookups_per_cycle=8 bench_hit_latency_cycles=10 bench_invalidation_ack_cycles=9 bench_hashed_lookups_per_cycle=4.56

Limits and open points
----------------------

* The controls fail at the inductive step, with a counterexample to
  induction, not with a reachable failure. A bounded search of control A
  (``bmc3``) reached frame 261 in about two minutes, with each later frame
  taking a minute or more, and was stopped after four; the reset sweep alone
  takes about 259 frames. The scratch simulation above and the
  equivalence checker's trace are the reachable case.
* SymbiYosys with Yices (k-induction over one frame) and ABC's ``pdr`` did
  not decide these invariants in runs of three to four minutes, nor earlier
  sets of them in up to fifteen, which is why the proof uses ``ind``.
* The step from the walker rule at the top to the first rule at the slice
  (the sequencer sends each walker fill once, to the slice and entry it
  names) is taken from the design specification and not proved here.
* **Specification gap.** The interface specification's section Slice
  boundary describes ``MAINT_FILL`` without saying what a fill that names no
  waiting lookup does, or that the sequencer never sends one. The rule follows
  only from the walker port rules and the design specification's fill
  routing. The owners may want it stated at the slice boundary.
