slice_route_01: clock tree, routing and GDS of the slice
========================================================

The slice of slice_place_08 (same RTL, floorplan and placement) went through
the new stages ``4_cts``, ``5_route`` and ``6_finish``, and the hand-off views
were written again from the routed database with its extracted parasitics.
The whole slice, synthesis to GDS and views, takes about ten minutes at four
threads.

The tree builder puts SRAMs on a macro tree of their own, so we take them off
the root net before the tree. In the first run each was then hung on the
nearest ungated leaf of the register tree. That
clocked the SRAMs up to 180 ps after the registers, because five of them
shared one leaf over a 100 um wire, and a tag read missed setup by 96 ps
(``4_cts_setup_before_repair.rpt``)::

    271.15 ^ clkbuf_leaf_117_clk/Y (BUFx12_ASAP7_75t_L)
    447.64 ^ g_subbank[1].u_subbank.g_way[3].u_tag_ram.u_macro/clk (fakeram_256x64)
    -95.84   slack (VIOLATED)

Each SRAM now has a buffer of its own beside its clock pin. It taps the
ungated part of the tree at the buffer whose arrival, plus the new buffer and
the wire, comes nearest the mean register arrival. A few rounds of estimates
correct the choice, since the delay of a long wire depends on the load that
its tap already drives. Setup repair after the tree runs without its last phase, which moved
register clocks (one miss-queue register came 120 ps early) and would have
broken the port budgets, which count from the mean arrival.

Lines from the reports (``6_finish_summary.rpt``, ``6_finish_modes.rpt``)::

    cells 57625
    cells_SLVT 3214 5.6%
    setup_worst_slack_ps 26.2
    hold_worst_slack_ps 10.7
    clock_slow_register_latency_ps 219.2 261.7
    clock_slow_sram_latency_ps 195.2 241.4
    unrouted_nets 0
    router_violations 0
    antenna_nets 0
    shift_setup_worst_slack_ps 5576.2
    capture_hold_fast_worst_slack_ps 10.7

The detailed route closed in 36 s with no violation left. Sign-off's slack
and electrical groups (``signoff run --only slack,electrical``) passed on the
routed slice with 29.3 ps of setup and 10.2 ps of hold slack, within 3 ps of
the flow's own figures.

=======================================  ==============  ==============
Figure                                   slice_place_08  slice_route_01
=======================================  ==============  ==============
Cells                                    50,874          57,625
SLVT share                               9.1%            5.6%
Worst setup slack, SS (ps)               +24.9 (ideal)   +26.2
Worst hold slack, FF (ps)                -2.0 (ideal)    +10.7
Register clock latency, SS (ps)          n/a             219 to 262
SRAM clock latency, SS (ps)              n/a             195 to 241
Router violations                        n/a             0
Sign-off setup and hold slack (ps)       n/a             +29.3, +10.2
=======================================  ==============  ==============

The slice's sinks spread over 66 ps at SS, the SRAMs up to 24 ps ahead of the
registers, against the plan's share of 50 ps. The estimate of the long SRAM
feed wires was about 20 ps pessimistic against extraction. The 120 ps across
both levels is what binds, and it is measured at the top. The grid, IR drop,
DRC and LVS of the slice were not run here.

Run 02 (slice_route_02) is the same slice with the flow changes that the top
needed (top_route_01): the ECO stage, which passes a routed database that
meets timing through unchanged, the repair of limits on global routes only
where a limit is broken, and setup of ``scan_en`` and ``test_mode`` at the
functional clock left out of the flow's view from the clock tree on. Without
that setup to mend, the repair after the tree sized fewer cells, and function
mode kept less slack:

=======================================  ==============  ==============
Figure                                   Run 01          Run 02
=======================================  ==============  ==============
Cells                                    57,625          55,147
Worst setup slack, function mode (ps)    +26.2           +17.9
Worst hold slack, FF (ps)                +10.7           +9.6
Register clock latency, SS (ps)          219 to 262      220 to 261
SRAM clock latency, SS (ps)              195 to 241      196 to 242
Shift and capture setup, SS (ps)         n/a             +5,568
Router violations                        0               0
=======================================  ==============  ==============

Sign-off's slack and electrical groups were run on run 01 only.

.. image:: images/stlb_slice_routed.png
   :width: 480
