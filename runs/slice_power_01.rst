slice_power_01: static IR drop of the slice
===========================================

The first full sign-off of the routed slice (the slice of slice_route_01)
failed the static IR drop. The slice's share of the specification's 3% is
0.5% of 0.7 V (3.5 mV) per rail, and the check read::

    drop/VDD  0.93571 % (at most 0.5), 6.55 mV at u_large_page_array.u_large_ram.u_macro (78.64, 45.936)
    drop/VSS  0.96357 % (at most 0.5), 6.75 mV at u_large_page_array.u_large_ram.u_macro (78.64, 45.936)

The slice draws 94.2 mW at TT (134.6 mA a rail), 73.5 mW of it in the 17
SRAMs, each with its Liberty power and the specification's estimate. The
check feeds each net over the whole length of its M6 pin straps, so M6 takes
no drop inside the slice. Everything below the pins does.

Where the drop was taken
------------------------

We reproduced the check's figures exactly (6.55 and 6.74 mV) with
analyze_power_grid on the routed DEF, with the check's layer resistances and
its instance powers. Setting one layer's resistance to zero then shows what
that layer contributes at the two worst points (VDD):

==================  =====================  ======================
Layer set to zero   Large-page SRAM (mV)   Worst cell (mV)
==================  =====================  ======================
none                6.55                   5.59 at (85.7, 49.95)
V5                  5.26                   5.44
M5                  2.95                   4.63
V4                  4.74                   5.36
M4 (SRAM bars)      4.56                   5.59
V2 and V3           6.55                   5.00
M1, V1 and M2       6.55                   1.93
M6                  6.55                   5.59
==================  =====================  ======================

The large-page SRAM (``fakeram_32x46``, 6.08 by 11.2 um) draws 3.54 mW, or
5.05 mA a rail, on fourteen M4 bars of 6 um. Only one M6 pin strap of each
net crossed it, near its middle, and three M5 straps of each net (2.16 um
pitch) carried the whole current up and down to the bars, up to 5.6 um away
on 3.9 ohm/um of M5. M5 was the largest share.

The worst cells were clock buffers at the ends of rows next to an SRAM. A
rail is M1 and M2 at 0.018 um in parallel, 28 ohm/um. Where the first M5
strap that reaches the rails stood 2 to 4 um into the row, the rail end was
fed from one side only. For example, ``clkbuf_leaf_18_clk`` at x = 85.7 sat
4 um west of its strap at 87.97 and lost 3.7 mV on the rail alone.

Changes
-------

* M6 pin straps at 5.4 um in place of 10.8 um (23 per net in place of 12).
  The top's M7 straps cross every one of them. Two straps of each net now
  cross the large-page SRAM, so its bars are at most 2.7 um from a feed.
* A macro grid of its own for ``fakeram_32x46`` with M5 straps at 0.864 um,
  seven of each net in place of three. Current per strap falls from 1.7 to
  0.7 mA, over half the distance. The 256x64 and 256x34 SRAMs keep 2.16 um.
* Core M5 straps at 2.7 um in place of 5.4 um, with the offset at 1.12 um.
  The offset puts a strap pair on the first 0.5 um of the rows at the pin
  edges of both tag columns (x = 69.54 and 132.64), where the SRAM clock
  buffers stand beside the clock pins. East of the large-page SRAM the first pair
  stands 2.1 um into the rows (4.1 um before).

The M6 pins of VDD are now centred at y = 2.464 + 5.4k um and those of VSS at
y = 2.080 + 5.4k um (k = 0 to 22), each 0.288 um wide across x = 1.08 to
201.096 um. The old positions are every second one of these. The straps take
0.77 um of every 5.4 um of M6 and 0.38 um of every 2.7 um of M5 over the
logic, 14% of each layer against 7% before.

Results
-------

The table gives the worst drop in mV, first for each step on the placement of
the first routed slice (our own analysis, as above), then from sign-off on
the slice rebuilt from synthesis with the new grid (``signoff run
signoff/stlb_slice.toml --only power,ir,grid,routing``). SRAM means the
large-page SRAM, which is the worst macro in every row.

=============================================  ========  ========  =========  =========
Grid                                           SRAM VDD  SRAM VSS  Cells VDD  Cells VSS
=============================================  ========  ========  =========  =========
as first routed (sign-off)                     6.55      6.75      5.59       5.21
M6 at 5.4 um                                   4.11      3.85      5.06       5.07
and large-page M5 at 0.864, core M5 at 2.7 um  2.10      1.90      4.84       4.83
and core M5 offset at 1.12 um                  2.10      1.90      1.98       2.21
rebuilt slice (sign-off)                       2.10      1.90      1.75       1.83
=============================================  ========  ========  =========  =========

Lines from the sign-off report of the rebuilt slice::

    PASS  grid         7 of 7 items passed
    drop/VDD  0.29971 % (at most 0.5), 2.1 mV at u_large_page_array.u_large_ram.u_macro (78.64, 45.936)
    drop/VSS  0.27186 % (at most 0.5), 1.9 mV at u_large_page_array.u_large_ram.u_macro (78.64, 45.936)
    power total  94.4 mW on the run test=workload, mode func, corner TT
    routing  opens 0 of 57022, rules 0 violations, shorts 0

Both rails now hold 0.30% or less, against the slice's 0.5%, and the worst
256x64 or 256x34 SRAM reads 0.99 mV (1.73 mV before). The worst cells are
clock leaf buffers at 1.75 and 1.83 mV. The routing item that still fails is
the row for the slice's routing in the pending list, which has nothing left
to hold and should be removed.

The rebuilt slice routed with no router violation and no antenna fault. Its
summary (``6_finish_summary.rpt``, ``6_finish_modes.rpt``) reads::

    func_setup_worst_slack_ps 15.4
    func_hold_fast_worst_slack_ps 9.8
    shift_setup_worst_slack_ps 5565.4
    clock_slow_sink_skew_ps 90.7
    router_violations 0

Setup slack came out 11 ps lower than in slice_route_01 (+26.2 ps) and the
sink spread 24 ps wider. The rebuild also ran this tree's own clock tree and
routing scripts and came out with 55,406 cells against 57,625, so this run
does not tell how much of that the denser M5 and M6 straps take. The summary's overall line
``setup_worst_slack_ps -193.7`` is a path from ``test_mode`` to ``scan_out``
with ``test_mode`` left free, which no sign-off mode times.

Not checked here: sign-off's slack, clock and electrical groups, DRC and LVS
of the rebuilt slice, and current density (the kit has no limits). The top's
grid still lands on the old 10.8 um pitch, and the drop along the slice's M6
straps between the top's M7 straps falls in the top's share.
