slice_place_08: the fixed slice RTL
===================================

The sub-bank now drops a corrected-word write-back when a location clear hits
the lookup in its compare stage (second review case 1, seen in
``test=race_block``). The flow, settings and floorplan are those of
slice_place_07; ``make slice slice-views`` rebuilt synthesis, floorplan,
placement and the hand-off views in about 75 s.

Lines from the reports::

    cells 45273 / registers 10517          (synthesis)
    cells 50874
    cells_SLVT 4629 9.1%
    setup_worst_slack_ps 24.9
    hold_worst_slack_ps -2.0
    routed_setup_worst_slack_ps -11.9
    congested_gcells 0

=======================================  ==========  ==========
Figure                                   Run 07      Run 08
=======================================  ==========  ==========
Cells after synthesis                    45,075      45,273
Cells placed                             50,959      50,874
SLVT share                               9.5%        9.1%
Worst setup slack, placement (ps)        +14.5       +24.9
Worst setup slack, global routes (ps)    +1.0        -11.9
Worst hold slack, ideal clocks (ps)      -2.3        -2.0
=======================================  ==========  ==========

The checks of the continuous integration passed on this layout: the floorplan
and scan check (eight chains of 1,314 or 1,315 flops), its planted fault (a
turned memory), the early sign-off (lock, placement, exceptions, constrained
and sdc in every mode) and the equivalence proof of the placed netlist
against the RTL.

The global-route estimate misses by 12 ps, within the 5% of the period that
placement is held to. Clock tree, hold repair and routing were not run.

.. image:: images/stlb_slice_placed.png
   :width: 480
