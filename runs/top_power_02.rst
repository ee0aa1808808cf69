top_power_02: memory clock gates and the flow's output timing
=============================================================

Release 1.4 draws 481.7 mW at TT on ``test=workload`` (top_signoff_08): the
top's own 104.4 mW and each slice's 94.3 mW. The goal of this work is at most
433 mW (10% less) with the outline, pins, port budgets, clock and every other
figure held. This record covers the power measurement, the memory clock gates
and the tree builder's script for them (runs 02a, 02b and 02e), the flow's
timing of the slice's outputs against sign-off's (runs 02b to 02g),
and what was not taken. The whole sign-off of the result is top_signoff_10.

Every run here is ``make slice slice-views top`` in the working tree, with
four threads (eight for routing), followed by the sign-off command's checks
named in each step (``signoff run CONFIG --only CHECK`` with its own
``--out``) and by ``make flat`` on the routed levels.

Measure
-------

``flow/power_table.py`` groups the sign-off's ``power/instances.tsv`` of each
level, gives leakage by threshold voltage, and reads each memory's share of
the workload's time with its chip enable and its write enable set from the
run's activity (``activity/activity.tcl``). It fails unless its groups add up
to the level's ``power_mw`` figure, and its unit tests show it failing on a
malformed line, a wrong header, a missing file, a memory without activity and
a sum that differs (``tests/test_power_table.py``).

Before: commit f401eea, whose layout is release 1.4's, rebuilt in a clean
clone and measured with ``--only power`` at each level (slice 94.32 mW, top
104.38 mW: the figures of top_signoff_08). Extract of the table::

    stlb_slice: power by group (mW)
    Group                        Instances  Internal  Switching  Leakage  Total
    memories (Liberty)           17         50.82     0.10       2.191    53.11
    memories (estimate)          17                                       20.40
    clock tree buffers           1916       4.80      4.40       0.013    9.22
    clock gates                  1517       0.87      0.48       0.000    1.35
    flops and latches            10517      6.10      0.28       0.006    6.39
    repeaters and inverters      16946      0.41      1.70       0.028    2.15
    other logic                  24579      1.00      0.68       0.037    1.71
    total (the sign-off figure)                                           94.32

    stlb_top: power by group (mW)
    memories (Liberty)           16         47.82     0.00       2.062    49.88
    memories (estimate)          16                                       16.00
    clock tree buffers           3396       6.76      6.98       0.029    13.77
    clock gates                  2781       1.30      0.57       0.001    1.88
    flops and latches            18795      8.36      0.26       0.007    8.63
    repeaters and inverters      45916      3.84      8.36       0.264    12.46
    other logic                  24490      0.99      0.71       0.068    1.76
    total (the sign-off figure)                                           104.38

    memory                                   Liberty mW  Enabled  Written
    slice tag and data ways (16)             3.12 each   93.2-93.5%  7.4-7.7%
    slice large-page memory                  3.14        21.4%    0.2%
    top reverse-index ways (16)              3.12 each   7.4%     7.4%

Leakage is 2.28 mW in the slice, 96% of it the memories', and 2.43 mW at the
top (memories 85%, SLVT cells 13%). The memories' internal power is their
views' access energy, charged on every clock edge whatever the chip enable:
the reverse-index ways are enabled only during the 256-cycle sweep after
reset (7.4% of the workload), yet draw 47.8 mW; the tag and data ways are
enabled 93% of the time, 7.4 points of it the sweep.

Memory clock gates (runs 02a and 02b)
-------------------------------------

Commit e4fe9b4 gives every memory wrapper a clock gate (``stlb_clock_gate``,
the kit's ICG) whose enable is the memory's chip enable, from the same
registers, with ``test_mode`` on its test enable. The bench passes all its
runs at both levels on the change. The tree builder's script takes each
memory's gate off the root net with its memory and drives the gate from the
memory's own buffer on the register tree.

* 02a, the RTL's cell (ICGx1, RVT): the gate took 188 to 221 ps at SS to drive
  a memory's 25 fF clock pin, and the slice's memories came 67 to 202 ps after
  the mean register arrival, the earliest tap notwithstanding. Slice setup in
  the flow -36.7 ps.
* 02b, the gate sized to ICGx4 LVT in the layout (commit 7f145cf): the
  memories came within 12 ps of the registers. Power with ``--only power``:
  slice 94.32 to 88.76 mW (memories 53.11 to 47.61 mW), top 104.38 to
  58.70 mW (memories 49.88 to 5.60 mW), block 413.7 mW.

The slice's register skew at SS, however, rose from 42 to 95 ps in the tree
stage. A probe of the stage on 02b's placement (the script with the register
arrivals printed after each step) found the cause: the registers spanned
227.9 to 255.0 ps as the tree builder left them, and 234.3 to 329.6 ps after
the memories' buffers. With the gate's 60 ps to allow for, a gated memory's
tap lies higher in the tree, and its buffer, placed at the memory, hung the
long wire to the memory on that tap and slowed every register below it. In
02d's routed slice the flat skew of the block was 128.6 ps at SS against the
120 ps limit (``u_slice*`` 120.0 ps each, the latest pins the large-page
array's entry registers).

* 02e (commit 8e21416): the buffer stands beside its tap and drives the long
  wire to the gate. On the same placement the registers span 230.3 to
  262.1 ps after the rounds, and the memories sit 27 ps early to 11 ps late.
  Flat after routing: insertion 484.3 ps at SS and 290.2 ps at FF, skew
  75.2 ps and 40.9 ps (release 1.4: 503.5 and 304.7 ps, 94.1 and 57.7 ps).

The flow's timing of the slice's outputs (runs 02b to 02g)
---------------------------------------------------------

``signoff/pending`` held ``flow:stlb_slice:slack``: the flow's own timer read
the slice's ``response_data`` outputs about 30 ps worse than sign-off. Both
timers count the port delays from the register that ``at_mean_arrival``
names. On 02b's routed slice, ``response_data[35]``:

* flow: capture at the reference register's early arrival, 236.8 ps; slack
  -36.7 ps;
* sign-off (``timing/func/SS/setup.rpt``): capture at 282.3 ps, that
  register's late arrival (the flow reads it 236.8:281.0 early:late); slack
  +6.8 ps.

For output hold it is the other way round: at FF the flow captured at the
late arrival and read ``response_data[35]`` +28.8 ps, sign-off +46.8 ps.
Input delays already agreed (``inject_mask[38]`` setup +9.9 and +9.6 ps).
The flow now takes the reference register's late less early arrival at SS
and at FF once the tree is built (``set_output_shift`` in
``flow/common/stage_timing.tcl``, about 44 and 24 ps) and reads the slice's
constraints again with the output delays moved by it; sign-off and the
hand-off constraints read them unchanged.

=====  =========================================  ============  ============  =================================
Run    Outputs counted as sign-off counts them    Flow setup    Sign-off      Flat
=====  =========================================  ============  ============  =================================
02b    none                                       -36.7 ps      +6.8 ps       (not run)
02c    setup                                      -8.2 ps       -10.8 ps      (not run)
02d    setup and hold                             +12.5 ps      +11.2 ps      skew 128.6 ps (tree, above)
02e    setup and hold, tree of 02e                +20.1 ps      (not run)     ``lookup_ready`` over its budget
02f    setup, tree of 02e                         +1.1 ps       -3.8 ps       (not run)
02g    setup; hold of all but ``lookup_ready``    +5.7 ps       +11.0 ps      top setup -31.0 ps, 11 pins over
=====  =========================================  ============  ============  =================================

In 02c the hold repair still put up to four buffers on each response output
(about 130 ps at SS), so setup failed in both timers, which now agreed
within 2.6 ps. In 02d the hold buffers went and both timers met. In 02e the
flat check found ``u_slice2/lookup_ready[0]`` 91.9 ps over its 550 ps budget
on the top's side (and ``u_slice1/scan_in[7]`` 5.2 ps over, with the top's
scan stage register at the end of a deep branch of the top's tree): with the
slice's output hold counted as sign-off counts it, the slice left less hold
delay on ``lookup_ready``, and the top's own hold repair put three buffers
(about 100 ps at SS) on the top's side of the path, in front of the request
crossbar's registers that ``lookup_ready`` reaches through its high-fanout
enable; release 1.4's top had none there. 02f, with every output's hold left
as the flow counted it before, failed sign-off setup by 3.8 ps on
``response_data[55]``. 02g kept ``lookup_ready``'s hold as the flow counted
it before, which leaves its hold delay inside the slice, and counted every
other output as sign-off does: the slice met (sign-off +11.0 ps), but its top
missed setup by 31.0 ps in the flow (its setup repair on global routes added
1,770 hold buffers on the way and was taken back whole, ``RSZ-9930``), and
the flat check found 11 slice pins of six groups over budget on the top's
side, ``u_slice1/lookup_ready[0]`` by 80.6 ps among them, with no hold
buffer on that path but a chain of eight small repeaters. So the top's side
of the budgets goes over whichever way the slice's hold is counted, and the
release keeps 02e's way: every output counted as sign-off counts it (commit
61d3321), with the tree of commit 8e21416. The row ``flow:stlb_slice:slack``
is closed: in 02e the flow reads the slice +20.1 ps and sign-off +18.8 ps
(slice_signoff_09), in 02h +25.1 ps and +24.3 ps (slice_signoff_10).

The pins over budget on the top's side stand in ``signoff/pending`` (row
``flat_timing``): in the release's layouts (02h) ``u_slice0/lookup_ready[0]``
by 27.0 ps and ``u_slice3/event_corrected[0]`` by 5.9 ps. The cause is on the top's side: the top's repair times
each slice by the real arcs of its views, so a top path through a slice pin
may take the time that the slice leaves, and every top path meets. A top
whose repairs hold the slices to their budgets (each slice output's arc
assigned so that it arrives at the end of the slice's share, each input's
setup check so that it must arrive by the end of the top's) was written and
tried on 02g's routed top only: it assigned 843 of 932 output arcs and 1,168
of 1,176 input checks in 5 s, and read ``u_slice1/lookup_ready[0]``'s path
at -74.7 ps, which agrees with the flat check's 80.6 ps. It has not been run
through a whole top flow, and is not in this release.

Pins (run 02h)
--------------

The whole sign-off of 02e's layouts (top_signoff_09) passed at both levels,
but its slice's pin page, written again from the routed DEF, differed from
release 1.4's in 200 rows: the pin placer puts the slice's pins inside their
zones by the netlist's connections, and the memory clock gates changed them.
From commit 98dec48 the slice's floorplan places every signal pin from the
hand-off pin reference, ``flow/pins/stlb_slice.pins``, written from release
1.4's LEF. Run 02h is 02e with that floorplan: the slice's LEF passes the
pin check (574 pin shapes), the slice reads +25.1 ps setup and +5.6 ps hold
in the flow, and the top +37.2 ps and +4.9 ps. Its flat check: setup
+37.2 ps, hold at FF +4.9 ps in ``func`` and +4.8 ps in ``shift`` and
``capture``, insertion 468.9 ps at SS and 288.9 ps at FF, skew 69.4 ps and
38.7 ps; two slice pins over budget on the top's side,
``u_slice0/lookup_ready[0]`` by 27.0 ps and ``u_slice3/event_corrected[0]``
by 5.9 ps, which now stand in ``signoff/pending``. Release 1.5 is the whole
sign-off of this layout (top_signoff_10).

Power after
-----------

The whole sign-off of commit 0533895 (top_signoff_10, with slice_signoff_10,
the layouts of 02h), power table by ``make power-table`` in that run::

    stlb_slice: power by group (mW)
    Group                        Instances  Internal  Switching  Leakage  Total
    memories (Liberty)           17         45.25     0.17       2.191    47.61
    memories (estimate)          17                                       20.40
    clock tree buffers           1862       4.44      4.19       0.012    8.64
    clock gates                  1533       0.90      0.72       0.001    1.62
    flops and latches            10517      6.11      0.26       0.007    6.38
    repeaters and inverters      18259      0.36      1.63       0.032    2.02
    other logic                  24529      1.00      0.66       0.048    1.71
    total (the sign-off figure)                                           88.37

    stlb_top: power by group (mW)
    memories (Liberty)           16         3.53      0.00       2.062    5.60
    memories (estimate)          16                                       16.00
    hardened blocks (own runs)   4                                        353.50
    clock tree buffers           3264       5.92      6.49       0.029    12.44
    clock gates                  2792       1.33      0.57       0.001    1.90
    flops and latches            18795      8.38      0.31       0.007    8.70
    repeaters and inverters      47322      3.64      7.63       0.254    11.52
    other logic                  23690      0.99      0.72       0.072    1.79
    total (the sign-off figure)                                           411.43

=============================  ===============  ===============
Figure                         release 1.4      top_signoff_10
=============================  ===============  ===============
Block power, TT, workload      481.7 mW         411.4 mW (-14.6%)
Slice power                    94.3 mW          88.4 mW
Top's own power                104.4 mW         57.9 mW
Slice memories (Liberty)       53.1 mW          47.6 mW
Top memories (Liberty)         49.9 mW          5.6 mW
Static IR drop, top            2.31% (16.2 mV)  2.17% (15.2 mV)
Static IR drop, slice          0.30% (2.10 mV)  0.25% (1.77 mV)
=============================  ===============  ===============

The goal of at most 433 mW passes (the sign-off's ``goals``, 5 of 5).
top_signoff_09 (the layouts of 02e) gave 413.6 mW.

Clock tree and hold
-------------------

Flat, top_signoff_10 against release 1.4 (``make flat`` on the routed
levels, the same check for both; the hold rows are the worst of each mode at
FF):

=============================  =====================  =====================
Figure                         release 1.4            top_signoff_10
=============================  =====================  =====================
Insertion delay, SS and FF     503.5 ps, 304.7 ps     468.9 ps, 288.9 ps
Skew, SS and FF                94.1 ps, 57.7 ps       69.4 ps, 38.7 ps
Each slice's memories, SS      60.1 ps of skew        20.9 ps of skew
Top memories, SS               9.7 ps of skew         36.3 ps of skew
Flat setup, SS                 +33.5 ps               +37.2 ps
Flat hold, func                +4.4 ps                +4.9 ps
Flat hold, shift and capture   +3.4 ps                +4.8 ps
Top's own hold (sign-off)      +5.4 ps                +3.3 ps
=============================  =====================  =====================

Each memory's gate lies between its buffer on the register tree and its
clock pin. The memories of each slice come 14 to 35 ps before that slice's
mean clock arrival at SS (u_slice0: memories 399.5 to 420.4 ps, all its
sinks 399.5 to 463.6 ps, mean 434.0 ps), and the top's 16 memories spread
over 36.3 ps (410.0 to 446.3 ps), where release 1.4 had 9.7 ps; both lie
inside the block's 69.4 ps. In the scan modes ``test_mode`` holds the gates
open, so the memories are clocked as in release 1.4; the flat timing of
``shift`` and ``capture`` times them through the gates. The memory gates'
enable checks (clock-gating setup and hold at each gate's clock pin) are in
sign-off's ``slack`` at every mode and corner, which passed at both levels
(54 of 54 items each); no exception was added. The top's own hold at FF fell
from +5.4 to +3.3 ps.

Not taken
---------

The figures gave no case for the other steps the work allowed, so none was
taken, and the goal is met without them:

* Wider gating of register banks: the slice's flops draw 6.4 mW and its 1,516
  inferred gates 1.4 mW; synthesis already gates every register bank with an
  enable. No figure points to a rarely loaded bank that no gate covers.
* Threshold voltage: SLVT cells are 9.4% of the slice and 17.4% of the top
  (17.5% in release 1.4), and their leakage is 0.07 and 0.31 mW at TT; the
  memories hold 96% and 85% of each level's leakage.
* The top's repeaters (11.5 mW, 47,322 cells): most are repair buffers on the
  band's long wires between the slices and the top's logic; with the flat
  setup at +37.2 ps and the budget misses above, none was taken out.
