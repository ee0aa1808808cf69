top_place_07: registered resets, scan stages and core inputs
============================================================

top_place_06 missed by 250 ps on ports wired straight to slice pins and on
logic in front of the core ports' first registers. The RTL now registers
``rst_n`` once before the top's logic and each slice, puts a register stage
on each slice scan path at the top, registers the core request data before
the bank hash, and buffers each sub-bank's lookups so that ``lookup_ready``
stays out of the arbitration. The slice views come from slice_place_08.

Lines from the reports::

    cells 47844 / registers 17590          (synthesis)
    cells 80393
    cells_SLVT 17971 22.4%
    setup_worst_slack_ps -210.4
    setup_tns_ps -5293.6
    band_utilization_pct 54.7
    routed_setup_worst_slack_ps -197.0
    congested_gcells 0

=======================================  ==========  ==========
Figure                                   Run 06      Run 07
=======================================  ==========  ==========
Cells after synthesis                    42,775      47,844
Cells placed                             71,118      80,393
SLVT share                               20.5%       22.4%
Worst setup slack, placement (ps)        -249.8      -210.4
TNS, placement (ps)                      -24,774     -5,294
Worst setup slack, global routes (ps)    -276.6      -197.0
Wires across the row end, x = 218.4      1,694       1,521
=======================================  ==========  ==========

The two worst endpoints (-210 ps) are the east slices' ``scan_en`` pins. The
flow times with ``scan_en`` free, so that shift paths get hold repair, and
these paths exist only in that view: the functional mode holds ``scan_en`` at
0 and the shift mode runs at 10 ns. Among functional paths the worst are the
sequencer's ``sd_ack_valid`` (-126 ps, its removal count and acknowledge
logic), a clock-gate enable in the response crossbar (-104 ps), a response
queue (-67 ps) and the shared maintenance bus to the east slices (-58 ps),
whose pins the MY and R180 orientations put at the far east end.

The top is still outside the 5% window (-45 ps). The sequencer's acknowledge
path needs another register, and the east slices' maintenance bus needs a
pipeline stage or pins nearer the middle of the slice's pin edge. Both change
the RTL or the slice pin plan and were not tried here.

.. image:: images/stlb_top_placed.png
   :width: 480

The global-route congestion map of the band (open router, for the picture
only):

.. image:: images/stlb_top_congestion.png
   :width: 600
