top_place_08: the top of the frozen RTL at placement, judged by mode
=====================================================================

This is the top of the frozen RTL (08d4269) with the routed slice's views,
synthesized, floorplanned and placed by ``make top`` (stages up to
``3_place``). Against top_place_07 the RTL shortens the sequencer's
acknowledge, the response queues and the maintenance bus to the east slices,
the layout keeps ``test_mode`` at 0 (only ``scan_en`` is left free, for hold
repair of the shift paths), and every scan chain ends on its ``test_mode`` gate
and a buffer.

The placement summary times the design with ``scan_en`` free, so its worst
paths are ``scan_en`` to flops at the 0.9 ns clock (-1,004 ps, all 60 of the
worst 60), which exist in no sign-off mode: the functional mode holds
``scan_en`` at 0 and the test modes run at 10 ns. We judged the placement in
the functional mode, by loading ``3_place.odb`` as the flow does and adding
``set_case_analysis 0`` on ``scan_en`` and ``test_mode`` (SS, 5% OCV, the locked
uncertainty, estimated wires)::

    worst slack max 113.12
    tns max 0.00
    u_sequencer.u_fill_queue.stored[1]$_DFF_P_/D   833.20  720.08  113.12 (MET)
    u_sequencer.u_walk_arbiter.u_queue.stored[1]$_DFF_P_/D  833.80  714.75  119.06 (MET)

The slice placed in the same build met +13.5 ps in its own summary, which has
no scan_en paths at that size. Both levels are therefore within the -45 ps
that the first layout allows.

=======================================  ==============  ==============
Figure                                   top_place_07    top_place_08
=======================================  ==============  ==============
Cells placed                             80,393          88,425
SLVT share                               22.4%           19.3%
Worst setup, flow view, scan_en free     -210.4 ps       -1,004.3 ps
Worst setup, functional mode             -126.4 ps       +113.1 ps
Worst hold, flow view                    -3.8 ps         -3.9 ps
=======================================  ==============  ==============

The flow view got worse on paths from ``scan_en`` into the ``axi_clk``
registers and the slices, which we did not analyse further, since they exist
in no sign-off mode and from the clock tree on the flow no longer times setup
from the scan controls. Not checked here: the shift and capture modes at
placement, which the later stages report.
