top_route_28: the routed ECO holds the slices' input budgets
==============================================================

The layout of top_route_27c left one slice pin over its group's budget on the
top's side in the flat check, ``u_slice1/lookup_data[46]`` by 31.7 ps at SS,
while every flat path met. This run is the routed ECO of commit 6d2fba0 on
the same databases: ``make slice slice-views top`` in the working tree with
four threads (eight for routing), from a clean build folder of commit
f3180f4 whose stages up to the route were kept, then ``make flat`` on the
routed levels (``FLAT_SLICE_STAGE`` and ``FLAT_TOP_STAGE`` at ``6_finish``).

The cause
---------

The top's timer sees each slice through its timing view's real arcs. For
``lookup_data[46]`` of ``u_slice1`` the view left 238 ps of setup, so the
top's repair saw nothing to do, while the slice is signed off with its
lookup inputs arriving at most 395 ps after its mean register clock. A
request crossbar register behind a clock gate (clock at 506.6 ps at SS, where
the slice's registers average 460.1 ps) drives the pin through a hold
buffer, a buffer, an ``INVx1`` and three buffers, 427.8 ps after that mean.

A first try held the budgets in the routed ECO alone, as required times, with
every placed cell locked as before. Its setup repair changed nothing (the
worst budget margin stayed at -32.8 ps), and its hold repair, which then saw
the budget pin's negative slack, degraded a ``walk_fill_valid`` path to
+4.9 ps. A probe on the same routed database, with the same budgets and no
lock, resized four cells and reached +8.2 ps: a locked cell is never
resized, so the ECO's setup repair had only ever been able to add buffers.

The change
----------

* The routed ECO runs its setup repair before the lock, then locks every cell
  that the repair neither added nor resized, so that only those move in the
  legalisation.
* At the top, the setup repair holds each slice input to its budget: a max
  delay puts the pin's required time at the slice's mean register arrival
  plus the group's input budget, read from the slice's sign-off
  configuration. The mean is the slice clock pin's arrival plus the middle
  of the internal insertion that the view gives at the pin's slew. The
  targets come off before the hold repair and before the reports, so the
  stage's slack is the constraints' own. Output budgets and the early
  bounds are not held this way.

Results
-------

The slice's ECO came out the same database as before (its setup met the
repair margin, so its setup repair had nothing to do). At the top::

    eco_before_setup_worst_slack_ps -32.8
    eco_before_budget_worst_margin_ps -32.8
    eco_resized_cells 4
    eco_changed_cells 1490
    eco_budget_worst_margin_ps 8.1
    router_violations 0

The four resized cells are on the budget pin's path: the hold buffer from
``BUFx4`` to ``BUFx2``, the last buffer from ``BUFx3`` to an LVT ``BUFx2``,
and a buffer and the inverter to SLVT; the pin's path now arrives 387 ps
after the slice's mean. The hold repair added 1,490 buffers, as the ECO of
top_route_27c did from the same -0.8 ps. The estimate of the slice's mean
register arrival (460.1 ps at ``u_slice1``) was within 1.5 ps of the flat
check's, on the safe side.

.. table:: top_route_28 against top_route_27c (flow and flat check)

   ==================================  ============  ============
   Figure                              27c           28
   ==================================  ============  ============
   top cells                           104,812       104,812
   top setup, flow (ps)                +22.6         +22.6
   top hold, flow (ps)                 +4.8          +4.8
   flat setup, func SS (ps)            +22.6         +22.6
   flat hold, func / capture FF (ps)   +4.8 / +4.4   +4.8 / +4.4
   slice pins over budget              1             0
   worst budget margin (ps)            -31.7         +2.2
   ==================================  ============  ============

The flat check's worst margins per group and instance (``build/flat/flat_timing.rpt``)::

    func  slow  output max   31.4   2.2  50.7  65.9  0  u_slice1/lookup_ready[0]  lookup_ready
    func  slow  input max   124.7   9.3 103.1  26.1  0  u_slice1/lookup_data[46]  lookup_valid+lookup_data
    func  slow  input max   345.3  25.1 236.9  40.0  0  u_slice1/report_ready     report_ready
    MISS flat_timing:budget:func:slow:setup:u_slice1/lookup_data[46] listed at -31.7 ps in signoff/pending, but not over its budget in these reports

The last line is the check failing on the row that the pin no longer needs;
the row was then dropped, and the flat check has nothing pending.

Left as it is: ``lookup_ready[0]`` of ``u_slice1``, an output, meets its
budget by 2.2 ps and is not held by the repair; the whole sign-off of this
layout is top_signoff_11.
