top_route_06: the top of the frozen RTL to GDS
==============================================

The top of top_place_08 (frozen RTL, routed slice views) went through the
clock tree, routing, the routed ECO stage and the finish, to GDS. It is the
layout on which the top's whole sign-off runs.

Detailed routing did not close. The violations fell from 44,689 after the
first pass to about 150 by the fifth and stayed between 110 and 180 for the
next ten passes, in the band. Runs of the same database with different pass
bounds took slightly different courses, and each dropped sharply in its last
pass (125 to 13 at a bound of 12, 126 to 24 at 16). The top's passes are now
bounded at 16, so that a stalled route ends inside the CI time;
this run ended at pass 16 with 24 violations left::

      3 violation type: Cut Spacing
      8 violation type: Lef58EolKeepOut
      4 violation type: Lef58SpacingEndOfLine
      2 violation type: Metal Spacing
      1 violation type: Open
      6 violation type: Short
     (1 on M1, 8 on M5, 12 on M6 and the rest on cuts)

The extraction keeps a layout with connection faults, so the timing below
rests on parasitics that carry those faults, and the routed ECO passed the
database through unchanged. Lines from ``6_finish_summary.rpt`` and
``6_finish_modes.rpt``::

    cells 96008
    cells_SLVT 14856 15.5%
    func_setup_worst_slack_ps -12.2
    func_setup_tns_ps -22.8
    func_hold_fast_worst_slack_ps 7.6
    shift_setup_worst_slack_ps 5190.4
    clock_slow_register_latency_ps 427.4 484.0
    clock_slow_sram_latency_ps 393.2 441.2
    clock_slow_block_pin_ps u_slice3/clk 198.1
    unconnected_supply_pins 0
    unrouted_nets 0
    router_violations 24

The two failing setup paths end at reverse-index way 9 (``u_sequencer.sd`` to
``g_way[9].u_ram.u_macro``, -12.2 ps; ``own_way`` to it, -10.6 ps). The layout
check also found 32 unconstrained endpoints: the scan stages after the
slices' ``scan_out``, whose arcs the slice's timing views lose because they
are written with ``test_mode`` at 0 behind the new ``scan_out`` gate.

=======================================  ==============  ==============
Figure                                   top_route_05    top_route_06
=======================================  ==============  ==============
RTL                                      before freeze   frozen
Cells                                    88,172          96,008
SLVT share                               14.7%           15.5%
Worst setup, func, SS (ps)               -93.2           -12.2
Worst hold, FF (ps)                      +5.7            +7.6
Router violations                        0               24
Unconstrained endpoints                  0               32
=======================================  ==============  ==============

The flat checks (``make flat`` on both routed levels, with the flow's
parasitics) give an insertion delay of 484.0 ps from the top's ``clk`` port
(limit 640) and a skew of 122.7 ps (limit 120), from the slices' data memories
at 361.4 ps to top flops at 484.0 ps. Flat setup is -12.3 ps on the same two
paths, hold -2.9 ps at FF in func and -1.4 ps in the test modes, and the slice
ports exceed the first 450 ps budgets in every instance by up to 175.8 ps
(``u_slice0/response_valid[0]``), which calls for budgets taken from these
four instances.

The next work is the band's M2 and M5/M6 congestion (the route needs fewer
passes once it has room), and timing views written with ``test_mode`` free.

.. image:: images/stlb_top_routed.png
   :width: 600
