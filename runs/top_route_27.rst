top_route_27: layouts of the three RTL mends
============================================

Three faults that new directed tests showed at the top's ports were mended in
the RTL, and both levels were laid out again. This record covers the three
runs that led to the layout of the next release (top_signoff_11). Each run is
``make slice slice-views top`` in the working tree with four threads (eight
for routing), followed by ``signoff run CONFIG --only slack,electrical`` with
its own ``--out`` and by ``make flat`` on the routed levels.

The faults and their tests
--------------------------

Each test was seen failing on the RTL of release 1.5 and passing after its
mend, in the simulator and in the sign-off's bench run.

.. table:: Directed tests, release 1.5's RTL against the mended RTL

   =======================================================  ==========================  ======================
   Case (run that holds it)                                 Release 1.5                 Mended
   =======================================================  ==========================  ======================
   INV_PAGE under a stream from 1 to 8 cores (latency)      acknowledge after edge 14   after edge 12
   BLOCK under a stream, one and two copies (latency)       after edge 13 and 14        after edge 11
   BLOCK or REMOVE, one copy in 1 to 4 slices (latency)     after edge 8, 9, 10 and 11  after edge 8 for each
   the same with an answer waiting (latency)                after edge 11 to 14         after edge 11 for each
   hit of way 0, fill of another set at +1 (replacement)    fifth page replaces way 0   way 2
   tag injection, fill behind a sweep, AXI reset (errors)   HIT, corrected 0            HIT, corrected 1
   tag injection, mask written when armed reads 0 (errors)  ERROR                       HIT, corrected 1
   =======================================================  ==========================  ======================

The tests run inside the bench's runs ``test=latency``, ``test=replacement``
and ``test=errors``, each after the run's existing test and a new reset,
because the sign-off's ``design`` check allows at most 12 runs and the bench
had 12. The data-word variants of the injection cases are in the same run.

The mends, at each cause:

* Shootdown marking. The response queues and core buffers marked every word
  held or pushed at the strobe's edge, which comes two edges after the cycle
  that the held flag describes, so answers that left the slices after the
  writes were waited for too. Every word now carries its age in the top (two
  bits, saturating at three edges) into the core buffer, and the strobe marks
  only the words that are three edges old.
* Location invalidations. The sequencer sent one ``MAINT_INV_LOCATION`` a
  cycle on one bus shared by all slices. It now picks the lowest remaining
  copy of each slice and sends them in one cycle, each slice's from a command
  register of its own.
* Pseudo-LRU. A fill's update came from the compare stage and a hit's from the
  select stage, on one write port, and the fill won. The hit's update now
  comes from the compare stage too, which holds a lookup or a probe, never
  both.
* Injection mask. The slices XORed the register file's live mask into the
  word when they wrote it. A copy on the ``clk`` side now follows the mask and
  holds from the fill's transfer until that fill is acknowledged, and no other
  fill takes an injection meanwhile.

Runs
----

27a, the first layout of the mends, with the pseudo-LRU table given a second
write port (the first mend tried). Slice: 62,767 cells (release 1.5 56,725),
flow setup +1.0 ps, sign-off slack setup +0.6 ps and hold +10.5 ps. Top:
99,821 cells, flow setup -4.7 ps after the routed ECO, sign-off +10.5 ps
setup and +4.6 ps hold. The flat check failed::

    MISS flat_timing:slack:func:slow:setup -4.71 ps worst slack, 3 failing endpoints
    MISS flat_timing:budget:func:slow:setup:u_slice3/event_corrected[0] -28.7 ps, ...
    MISS flat_timing:budget:func:slow:setup:u_slice1/response_valid[1] -32.6 ps, ...
    (and four more response_valid pins from -0.9 to -18.4 ps, walk_valid -1.4 ps)

The negative slack was a path inside the top, ``u_core_port3`` to
``u_request_xbar.lookup_data[25]``, which the routed ECO left at -4.3 ps
with the log line that further steps gained less than they cost. The
``response_valid`` pins were new: the age logic had put every slot's age
behind the late ``push`` of the response queues. ``event_corrected`` of
``u_slice3`` runs to the register file at the west end (578.7 ps of its
550 ps).

27b. Each age is now worked out apart from the valid bits, so that a pushed
word of age 0 reaches no age and no old flag in the response queues. The
first registers of the east slices' events stand in the east slices'
placement guide. The routed ECO spends more area a ps (``tools/tools.mk``).
Top: 103,147 cells, flow setup +30.9 ps, hold +4.4 ps. Flat slack met (setup
+30.9 ps, hold +4.4 ps fast), insertion 515.8 ps SS and 306.6 ps FF, skew
88.4 and 41.8 ps. Two pins over budget::

    MISS flat_timing:budget:func:slow:setup:u_slice1/lookup_data[141] -41.4 ps, input max of lookup_valid+lookup_data
    MISS flat_timing:budget:func:slow:setup:u_slice1/lookup_data[126] -40.9 ps, input max of lookup_valid+lookup_data

The path is a request crossbar register driving the pin through an
``INVx1`` and three buffers (436 ps of the 395 ps), which the top's repair
does not see, since it times the slice by its real arc with 209.7 ps to
spare. The slice's starting utilization was 67.4%, over the floorplan
check's 66%, from the table's second write port. That led to the mend of
run 27c.

27c. The pseudo-LRU table keeps its one write port, and the hit's update is
written from the compare stage.
Slice: 56,051 cells, flow setup +8.0 ps and hold +10.9 ps, sign-off slack
setup +8.6 ps and hold +10.8 ps, starting utilization 63.6% (floorplan check
passes). Top: 104,812 cells, flow setup +22.6 ps and hold +4.8 ps after the
routed ECO (1,490 cells changed), sign-off slack setup +28.7 ps and hold
+5.3 ps, 62.0 mW for the top's own cells and memories at TT. Flat: setup
+22.6 ps, hold +4.8 ps functional and +4.4 ps in shift and capture,
insertion 493.9 ps SS and 302.9 ps FF, skew 68.8 and 39.0 ps. One pin over
budget, listed in ``signoff/pending``::

    PENDING flat_timing:budget:func:slow:setup:u_slice1/lookup_data[46] -31.7 ps, input max of lookup_valid+lookup_data, listed at -31.7 ps
    flat timing: OPEN, 1 listed pins over budget

A request crossbar register drives that pin through a hold buffer, an
``INVx1`` and three buffers (427 ps of the 395 ps). The top's repair sees
238 ps of setup there, because it times the slice by its real input arc,
not by the budget.

.. table:: The three runs against release 1.5

   ==================================  ===========  ===========  ===========  ===========
   Figure                              release 1.5  27a          27b          27c
   ==================================  ===========  ===========  ===========  ===========
   slice cells                         56,725       62,767       62,767       56,051
   slice starting utilization          63.7%        67.4%        67.4%        63.6%
   slice setup, sign-off (ps)          +24.3        +0.6         n/a          +8.6
   top cells                           95,883       99,821       103,147      104,812
   top setup, flow after ECO (ps)      +37.2        -4.7         +30.9        +22.6
   top setup, sign-off (ps)            +36.7        +10.5        n/a          +28.7
   top hold, sign-off (ps)             +3.3         +4.6         n/a          +5.3
   flat setup (ps)                     +37.2        -4.7         +30.9        +22.6
   flat hold, functional FF (ps)       +4.9         n/a          +4.4         +4.8
   slice pins over budget              2            7            2            1
   ==================================  ===========  ===========  ===========  ===========

Release 1.5's column is top_signoff_10. The sign-off of run 27b's top was
stopped, because 27c rewrote the slice's views under it, and 27a's flat hold
was not read.

Not done: the top's repair still does not hold the slices' port budgets. A
repair against budgets (an assigned check at each slice pin from the slice's
internal share) was sketched from the flat reports but not run.
