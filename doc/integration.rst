Naas-STLB chip integration
==========================

The chip places Naas-STLB as a hard block, ``stlb_top``, once in each of its
eight clusters. Every copy is complete in itself: the top's logic and its 16
reverse-index memories, and four placed copies of the hardened slice
(``u_slice0`` to ``u_slice3``, module ``stlb_slice``). The chip connects the
block's ports, feeds its supply straps, clocks it and times it from the views
below. What the ports do is in the *Naas-STLB interface specification*, and
why the block is built this way is in the *Naas-STLB design specification*.

Unless a row names another run, every figure here comes from the layouts of
release 1.6 (commit 06bde61), built and signed off whole in one ``make
signoff`` in a clean clone (slice_signoff_11 and top_signoff_11), with the
flat checks on the same layouts. The open items are
listed at the end.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder a level. It brings both levels' layouts up to date first (no stage
reruns when they are current) and writes the views from the routed databases.
On the databases of release 1.2 it took 67 s, with only the top's views to
write.

.. table:: Views of ``stlb_top`` (``build/handoff/stlb_top``)

   ==================================  ==================================================================
   File                                Contents
   ==================================  ==================================================================
   ``stlb_top.gds``                    the whole layout, with the slice's layout merged in
   ``stlb_top.lef``                    abstract: outline, signal pins, obstructions on M1 to M7, supply
                                       straps on M8 and M9 as pins
   ``stlb_top_slow.lib`` and so on     timing model at each corner, ``func`` mode
   ``stlb_top.v``                      netlist, ``stlb_slice`` as a block
   ``stlb_top_with_slice.v``           the same netlist with the slice's as a second module in the file
   ``stlb_top_func.sdc`` and so on     constraints of each mode, written from the routed top
   ``spef/stlb_top_slow.spef`` etc.    parasitics of the top's own nets
   ``spef/u_slice0_slow.spef`` etc.    parasitics inside each slice instance
   ==================================  ==================================================================

The slice's folder has the same views under its own name, without the
instance files. They are the views that the top was built from: ``make
handoff`` stops when the slice's LEF or slow Liberty differ from the ones
recorded in the top's stamps. The hand-off folder also holds ``MANIFEST``
(size and SHA-256 of every file) and the reports of the two checks below.

Some views need a word of explanation:

* The flat netlist is one file with both modules, the slice's first. Since
  the top instantiates ``stlb_slice`` four times, a tool that elaborates
  ``stlb_top`` from it gets the whole design. Both netlists are those of the
  routed ECO, the last stage that changes logic, and hold no filler cells.
* The kit has one set of extraction rules with a single model, so the flow
  extracts once. The files under the three corner names are the same
  extraction (hard links to one file), and so are the four instance files,
  because the four slices are identical inside. Each instance file is read
  with ``read_spef -path u_sliceN``. Corner-to-corner variation of wire RC is
  therefore not in the parasitics, and only the SDC's 5% net derate stands in
  for it.
* The SDC files are written by the timer after it has read each mode's
  constraints and the routed parasitics. The port delays are resolved to
  numbers against their reference pins (the register nearest the mean clock
  arrival of this layout), so the files need none of the project's Tcl
  helpers. They keep the block's own driving cell and load at the ports.
* The Liberty views are written in ``func`` mode, one corner per session,
  from the functional SDC with the input driving cells left out, because the
  model would otherwise count the driver's delay into every arc.

Checks
~~~~~~

Both checks run in ``make handoff`` and in CI (``make ci-handoff``), where
each is also run once on a broken copy and must fail there.

.. table:: Checks of the hand-off views

   =====================================  ====================================================  ==========================
   Check                                  Result on the released views                          Broken copy (must fail)
   =====================================  ====================================================  ==========================
   ``flow/check_views.py``: every view    pass: 528 slice pins and 1,381 top pins, same names   ``clk`` renamed in the
   present, LEF, Liberty (each corner)    and directions in LEF, Liberty and netlists as in     top's LEF: fails with a
   and netlists against the RTL ports     ``rtl/stlb_slice.sv`` and ``rtl/stlb_top.sv``, VDD    MISS line
                                          and VSS in LEF and Liberty
   ``flow/check_gds_cells.py``: a         pass: top 260 of 261 masters, slice (inside the top   a slice master with no
   layout cell for every master of the    and alone) 231 of 234, the rest SRAM models           layout: fails with a MISS
   top and slice DEFs                                                                           line
   =====================================  ====================================================  ==========================

The SRAM models (``fakeram7_256x34`` at both levels, ``fakeram_256x64`` and
``fakeram_32x46`` in the slice) have LEF views only. They stand in the GDS as
empty cells, so the chip must merge in the memories' own layouts, with the
same LEF, before its DRC and LVS. Inside the top's GDS the slice's cell uses
219 of its standard cells under renamed copies (``NAME$1``), because the
merge read them twice, once from the cell library and once from the slice's
GDS. The check finds every copy equal to the cell of that name. A chip-level
merge that matches cells by name will still see both.

Outline and pins
----------------

The outline is 419.064 by 334.800 um (140,302.6 um²) with its origin at the
lower-left corner. The block has been built and checked in R0 only. Its pins
sit on the top's own routing tracks (the M7 pins every 0.128 um, the M4 pins
every 0.192 um), so the chip must place the origin on its own track grid. A
mirrored copy needs an origin that puts the mirrored pins back on track, as
the east slices inside needed an offset of 0.024 um. This has not been tried
for the top.

.. table:: Interfaces at the block's edges

   =============================  =====  ======  =====  ==============================================
   Interface                      Edge   Layer   Pins   Where
   =============================  =====  ======  =====  ==============================================
   cores 0 to 3                   north  M7      496    124 each, from x = 240.0, 285.0, 330.0, 375.0 um
   cores 4 to 7                   south  M7      496    as cores 0 to 3
   walker                         west   M4      115    y = 170.0 to 191.9 um
   ``clk``                        west   M4      1      y = 167.4 um
   shootdown                      west   M4      76     y = 150.0 to 164.4 um
   reset and test                 west   M4      83     y = 130.0 to 145.7 um
   AXI4-Lite, ``axi_clk_phase``   east   M4      114    y = 156.4 to 178.3 um
   =============================  =====  ======  =====  ==============================================

The positions of every pin of both levels are in the generated pages
*stlb_top pin assignment* and *stlb_slice pin assignment*, which ``make
pin-assignment`` writes from the routed DEFs. The slice's pins are inside the
block and matter to the chip only for timing and debug. The slice positions
there are in the slice's own unmirrored view, and the instances' placement is
in the *Naas-STLB design specification*, section Floorplan.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

M1 to M7 are obstructed over the whole outline. M8 and M9 hold only the
block's supply straps, which fill them almost completely: 1.7 um straps every
2.7 um on M8 (horizontal) and 1.92 um straps every 3.0 um on M9 (vertical),
VDD and VSS alternating, with the rules' 1 um spacing between them. The chip
therefore can't route signals over the block. The abstract gives the straps
as ports of VDD and VSS, so the chip's own grid can land on them anywhere.

Power
-----

.. table:: Supply pins

   =====  ======  ========================================================  ==============================
   Net    Layer   Straps (centre lines, um)                                 Extent
   =====  ======  ========================================================  ==============================
   VDD    M9      x = 7.16 + 6.0 k, k = 0 to 68                             y = 2.151 to 332.649
   VSS    M9      x = 4.16 + 6.0 k, k = 0 to 68                             y = 2.151 to 332.649
   VDD    M8      y = 9.45 + 5.4 k, k = 0 to 59                             x = 6.200 to 416.120
   VSS    M8      y = 6.75 + 5.4 k, k = 0 to 60                             x = 3.200 to 413.120
   =====  ======  ========================================================  ==============================

The M9 straps are the block's supply pins in the DEF, and the abstract adds
the M8 straps as further ports of the same nets. The top's grid was designed
for bumps directly over the block: 80 bumps of 16 um on a 40 um grid, 10
columns by 8 rows, the first at (29.532, 27.400) um, VDD where the column and
row numbers add up to an even number and VSS elsewhere. Each bump feeds every
M9 strap of its own net under its pad at three points. The feed points
are the ``[power]`` sources of the top's sign-off configuration, written by
``flow/top/power_sources.py``. The chip should feed the straps at these sites,
or more densely, because the top's drop budget assumes them.

The specification allows a static drop of 3% per rail, which sign-off judges at
TT as a share of 0.70 V (21 mV), and the block spends all of it inside: 2.5% in the top's grid from the feed points
on M9 down to the slices' M6 pins and the band's cells, and 0.5% inside each
slice. The chip must therefore deliver the nominal supply at the block's M9
pins, and any drop ahead of them (package, bumps, the chip's own grid) comes
out of the chip's budget, not the block's.

.. table:: Power and drop

   =================  =====================================  ================
   Figure             Value                                  Run
   =================  =====================================  ================
   Slice power, TT    88.8 mW (``test=workload`` activity)   slice_signoff_11
   Slice drop         2.66 mV, 0.38% (limit 0.5%)            slice_signoff_11
   Block power, TT    417.2 mW (``test=workload`` activity)  top_signoff_11
   Top drop           15.3 mV, 2.18% (limit 2.5%)            top_signoff_11
   =================  =====================================  ================

.. table:: Power by group at TT on the workload (mW, ``make power-table`` in top_signoff_11)

   ===========================  ==========  ============
   Group                        Each slice  Top's own
   ===========================  ==========  ============
   memories, Liberty            47.52       5.60
   memories, estimate           20.40       16.00
   clock tree buffers           9.20        14.60
   clock gates                  1.62        1.95
   flops and latches            6.40        9.45
   repeaters and inverters      1.91        12.50
   other logic                  1.76        1.93
   total                        88.80       62.02
   ===========================  ==========  ============

The block's 417.2 mW are the top's own 62.02 mW and four slices of 88.80 mW.
The memories hold 96% of each slice's leakage and 83% of the top's. Every
memory's clock passes a clock gate enabled by its chip enable, so a memory
draws its access energy only in the cycles in which it is read or written:
the workload enables the top's reverse-index ways only during the sweep
after reset (7.4% of its time) and the slices' tag and data ways in 93% of
it. A workload with many enclave fills, evictions and blocks reads the
reverse index more and draws more, up to release 1.4's 49.9 mW for the top's
memories when they are enabled in every cycle.

The power figures are estimates, because the SRAM models give their power
only as the specification's figures. The top's drop is within its share, and
with the slice's own 0.38% the worst rail drops 2.56% of the 3%. Taken against
the slow corner's 0.63 V, the top's 15.3 mV would be 2.43%, within its share;
no drop was computed at SS.

Clock
-----

``clk`` enters at the middle of the west edge (y = 167.4 um) and runs east on
a trunk along the band to the four slices' clock pins and the top's own
registers and memories. The port budgets count from the mean clock arrival at
the top's registers, so the chip should balance the clocks of the cores' L1
TLBs and of the walker against that arrival, not against the ``clk`` pin.

.. table:: Clock arrival from the ``clk`` pin (ps, mean of early and late, flat, top_signoff_11)

   =======================  ======================  ======================
   Sinks                    SS: min, mean, max      FF: min, mean, max
   =======================  ======================  ======================
   top registers            440.3, 468.5, 492.6     267.4, 283.8, 299.3
   all sinks                425.1, 462.9, 493.9     263.9, 282.9, 302.9
   =======================  ======================  ======================

For example, a core's L1 TLB register that talks to ``core0_req_data``
should see its clock edge about 469 ps (SS) after the edge at the block's
``clk`` pin. The Liberty views carry this latency as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` (at zero
input slew, derates included), so a chip timing run with the views sees it;
the views' figures were not compared with this table. The skew over every
sink is 68.8 ps at SS and 39.0 ps at FF, inside the specification's 120 ps.
Per slice and per memory group the figures are in Budgets.

Each memory, the top's 16 and each slice's 17, is clocked through a clock
gate of its own that stands beside its clock pin and passes ``clk`` only in
cycles in which the memory is read or written. The gate is driven by a
buffer on the register tree, which stands beside its tap; the tap is chosen
so that the memory's clock pin, behind the gate, meets the mean register
arrival. In ``shift`` and ``capture`` mode ``test_mode`` holds every memory
gate open. A chip timing run needs nothing for them: they are inside the
block, and the block's views are written with the scan controls free.

``axi_clk`` is made inside the block by a clock gate that passes every second
``clk`` edge. ``axi_clk_phase`` is a ``clk`` register output that is high in
the ``clk`` cycle before each ``axi_clk`` edge. The AXI master runs on ``clk``
and takes ``axi_clk_phase`` as its enable, so it launches and samples only at
``axi_clk`` edges. The block times its AXI ports against ``axi_clk`` (1.8 ns),
so at chip level the master's paths to and from the ``s_axi_*`` ports are
two-cycle paths of ``clk``, with the 900 ps budgets of the Budgets section.
``axi_clk_phase`` itself is a one-cycle path with a 400 ps output budget.

Resets
------

Both resets are synchronous and active low. Their effects edge by edge are in
the *Naas-STLB interface specification*, section Resets.

.. table:: Resets

   =================  =========================  ==================  ===========================================
   Reset              Resets                     Minimum length      Alone
   =================  =========================  ==================  ===========================================
   ``rst_n``          the whole block, both      4 ``clk`` cycles    The handshake outputs are low after the
                      domains                                        first edge that samples it low (the AXI
                                                                     ones one edge later). After release the
                                                                     sweeps take 256 cycles and the core,
                                                                     walker and shootdown ports are ready after
                                                                     ``r + 259``. The AXI domain leaves reset at
                                                                     the first ``axi_clk`` edge from ``r + 2``
                                                                     on that samples ``s_axi_aresetn`` high.
   ``s_axi_aresetn``  the AXI4-Lite slave and    2 ``axi_clk``       Lookups, fills and shootdowns go on. Events
                      the register file          cycles (3.6 ns)     taken during the reset are not counted, and
                                                                     an injection that a fill has already taken
                                                                     still happens.
   =================  =========================  ==================  ===========================================

``rst_n`` is registered once at the west edge before it reaches any logic,
so the chip's reset tree only has to meet the port's input budget, like any
other input. Every transaction in flight at the reset is lost, so the cores,
the walker and the shootdown master must be reset with the block, and the AXI
master must abandon its transaction or be reset with ``s_axi_aresetn`` at the
same time.

Scan
----

The block has 40 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Bits
``8k`` to ``8k+7`` carry slice ``k``'s chains, through one top register on the
way in and one on the way out, and bits 32 to 39 carry the top's own chains.
Shift runs at 100 MHz (``clk`` at 10.0 ns), so the longest chain loads in
24.3 us.

.. table:: Scan chains (scan check of the ``make signoff`` run of top_signoff_11)

   ===========  ===========================  =====================
   Bits         Chains                       Flops a chain
   ===========  ===========================  =====================
   0 to 31      slices 0 to 3, 8 each        1,316 or 1,317
   32 to 39     the top's own                2,427 or 2,428
   ===========  ===========================  =====================

.. table:: Test pins and modes

   ===========  ===========  =============  ====================================================
   Mode         ``scan_en``  ``test_mode``  Notes
   ===========  ===========  =============  ====================================================
   ``func``     0            0              ``scan_out`` is held at 0
   ``shift``    1            1              every register on ``clk``, clock gates open
   ``capture``  0            1              as shift, with functional data into the scan flops
   ===========  ===========  =============  ====================================================

The scan check shifted a pattern through every chain of the routed netlists
in the simulator and read it back at the ports. No test patterns have been
generated, and no fault coverage is known.

Timing views, modes and corners
-------------------------------

.. table:: Corners of the views

   ========  =====  ======  ===========  =======================
   Corner    Code   Supply  Temperature  Used for
   ========  =====  ======  ===========  =======================
   slow      SS     0.63 V  100 C        setup
   typical   TT     0.70 V  25 C         power
   fast      FF     0.77 V  0 C          hold
   ========  =====  ======  ===========  =======================

The Liberty views hold ``func`` only. For ``shift`` and ``capture`` the chip
times the block from its netlist, parasitics and the mode's SDC. The views are
written with ``test_mode`` at 0, which leaves ``test_mode`` and the chain ends
behind its gate (the slice's ``scan_out[7:0]``, the top's ``scan_out[39:32]``)
without timing arcs. The six constant bank bits of the slice's
``response_data`` and the AXI address and protection bits that the register
map ignores have no arcs either.

The SRAM models have a typical view only. At SS and FF their delays are the
typical ones with a 10% derate each way, so every figure on a path through a
memory at those corners (the slices' tag and data reads, the reverse index)
is an estimate, and so are the views that contain them.

Budgets
-------

Top ports
~~~~~~~~~

.. table:: Port budgets of ``stlb_top`` in ``func`` (ps outside the block, from the mean register arrival)

   ====================================  ===========  =====  ======  =======
   Ports                                 Clock        Input  Output  Minimum
   ====================================  ===========  =====  ======  =======
   core ports, ``coreN_*``               ``clk``      360    400     0
   walker, ``walk_*``                    ``clk``      450    450     0
   shootdown, ``sd_*``                   ``clk``      450    450     0
   AXI4-Lite, ``s_axi_*``                ``axi_clk``  900    900     0
   ``axi_clk_phase``                     ``clk``      n/a    400     0
   ``rst_n``, ``scan_in``, ``scan_out``  ``clk``      360    400     0
   ====================================  ===========  =====  ======  =======

In ``shift`` and ``capture`` every port has 4,000 ps each way at 10.0 ns. The
inputs are driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

Slice ports
~~~~~~~~~~~

.. table:: Port budgets of ``stlb_slice`` in ``func`` (ps outside the slice, setup, and the hold the top adds)

   ============================================================  =====  ======  ====
   Group                                                         Input  Output  Hold
   ============================================================  =====  ======  ====
   lookups (``lookup_valid``, ``lookup_data``)                   395    n/a     0
   ``lookup_ready``                                              n/a    550     -10
   answers (``response_valid``, ``response_data``)               n/a    655     -30
   walk requests (``walk_valid``, ``walk_data``)                 n/a    615     -40
   ``walk_ready``                                                600    n/a     10
   maintenance commands (``maint_valid``, ``maint_data``)        450    n/a     -5
   ``report_ready``                                              520    n/a     -5
   ``inject_mask``                                               500    n/a     -5
   reports (``report_valid``, ``report_data``)                   n/a    615     -40
   events and ``init_done``                                      n/a    550     -30
   ``rst_n``                                                     260    n/a     5
   ``scan_in``                                                   630    n/a     0
   ``scan_out``                                                  n/a    605     -55
   ============================================================  =====  ======  ====

Each group's top share is the worst of the four instances' top-side delays
plus 25 ps, and the slice has the rest of 875 ps: from slice_route_03 for
most groups, and from the flat timing of top_route_24 for ``lookup_ready``,
``walk_ready``, ``scan_in`` and the input hold budgets (slice_route_05). The
maintenance commands keep 450 ps, because the slice's command decode needs
the rest; the top keeps the east slices' maintenance registers and an east
copy of the injection mask beside those slices. The design specification,
section Slice ports, derives them. The flat check of release 1.6
(top_signoff_11) finds every flat path met (setup +22.6 ps, hold +4.8 ps in
``func`` and +4.4 ps in ``shift`` and ``capture`` at FF), and every pin of
every instance within its budget, for setup at SS and hold at FF. The
closest are ``u_slice1/lookup_ready[0]``, an output, by 2.2 ps and
``u_slice1/lookup_data[46]`` by 9.3 ps. The top's routed repair holds each
slice input to its budget, as a required time at the slice's mean register
arrival plus the budget; outputs and hold budgets are met without it.

Clock
~~~~~

.. table:: Clock arrival per group (ps, mean of early and late, flat, top_signoff_11)

   =========================  ===========  =====================  =====================
   Group                      Clock pin    SS: min, max, skew     FF: min, max, skew
   =========================  ===========  =====================  =====================
   ``u_slice0``               244.0        430.9, 493.9, 63.0     266.4, 302.9, 36.5
   ``u_slice0`` memories                   430.9, 447.8, 16.9     266.4, 280.1, 13.8
   ``u_slice1``               235.8        425.1, 488.0, 63.0     263.9, 300.4, 36.5
   ``u_slice1`` memories                   425.1, 441.9, 16.9     263.9, 277.7, 13.8
   ``u_slice2``               241.9        429.7, 492.7, 63.0     265.2, 301.8, 36.5
   ``u_slice2`` memories                   429.7, 446.6, 16.9     265.2, 279.0, 13.8
   ``u_slice3``               234.8        426.2, 489.2, 63.0     264.7, 301.2, 36.5
   ``u_slice3`` memories                   426.2, 443.1, 16.9     264.7, 278.5, 13.8
   top registers                           440.3, 492.6, 52.3     267.4, 299.3, 31.9
   top memories                            460.6, 473.9, 13.4     278.4, 288.0, 9.7
   whole block                             425.1, 493.9, 68.8     263.9, 302.9, 39.0
   =========================  ===========  =====================  =====================

The clock pin column is the slice's ``clk`` pin at SS. The top delays each
slice's pin so that the middle of the slice's own window, read from its
timing view, meets the middle of the top registers' window. Inside a slice
the memories come first and the latest registers 63.0 ps later, which is
most of the block's skew. The pins lie 9.2 ps apart. The insertion delay of
the whole block is 493.9 ps at SS against the limit of 640 ps.

IR drop
~~~~~~~

.. table:: Static drop split

   ===============================================  ==============  ============================  ================
   Share                                            Limit           Measured                      Run
   ===============================================  ==============  ============================  ================
   top grid, M9 feed points to slice M6 pins        2.5%            15.3 mV, 2.18% at TT          top_signoff_11
   and band cells
   slice grid, M6 pins to cells and macros          0.5%            2.66 mV, 0.38% at TT          slice_signoff_11
   ===============================================  ==============  ============================  ================

Open items
----------

Both levels pass the sign-off command whole in one ``make signoff``
(slice_signoff_11 and top_signoff_11), and nothing stands in
``signoff/pending``.

Weaknesses that no check fails on:

* Hold margin. Flat hold at FF is +4.8 ps in ``func`` and +4.4 ps in the
  test modes, and the top's own +5.3 ps, so a
  change to either level's tree or to the slice's hold repair can take it
  below zero.
* Setup margin of the slice, +8.6 ps, on a path from ``scan_in[1]`` to a
  scan flop's scan input that the functional mode times too.
* Slice output budgets. The top's routed repair holds the slices' input
  budgets but not their output budgets; ``u_slice1/lookup_ready[0]`` is
  within its budget by 2.2 ps.
* The top's mutant draw has six survivors with no test (28, 29, 97, 98 and
  100 in the answer ages and marks of the response buffers and queues, 108
  in the fill table), besides survivor 1, which breaks no rule of the
  specification, and survivor 27, proved to change no output.

Known limits of the hand-off itself:

* The SRAM models are empty in the GDS, and their timing at SS and FF is an
  estimate (see Timing views).
* The parasitics are one extraction for every corner.
* The block has been placed and checked in R0 only.
* The netlists hold no filler cells, while the GDS and DEF do.
