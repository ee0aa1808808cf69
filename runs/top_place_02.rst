top_place_02: the top against the placed slice's views
========================================================

The same flow as top_place_01 was run with the slice's own abstract and
timing views (placed slice, ideal clocks, written at 20:23 UTC) and the top
RTL of 20:24. Synthesis gave 42,887 cells (15,667 registers, 2,419 clock
gates). The floorplan and the route did not change much, but timing did.

Lines from the reports::

    wns max -278.89
    tns max -32973.73
    worst slack min -9.56
    band cells 11822 um^2 in rows of 24381 um^2, utilization 48.5%

The global route again had no overflow. Its tightest spot, at 120%, moved to
the pin channel of the last pair of memories, and 1.3% of the die is above
100%.

With the scan controls held by case analysis, as in the functional sign-off
mode, the figures were -278.9 ps and -32,260 ps, so the scan enable is not the
cause. The 128 failing register groups fall into these causes:

===========================================  ======  ===========  ========================================
Cause                                        Groups  Worst (ps)   Example
===========================================  ======  ===========  ========================================
scan ports wired straight to a slice         3       -278.9       ``u_slice1/scan_out`` to ``scan_out[14]``
sequencer logic between its own registers    12      -224.9       ``u_sequencer.removed``, 938 ps of logic
core port inputs with logic before the flop  40      -214.8       ``core1_rsp_ready`` to ``slot_free``
``rst_n`` to registers across the band       47      -198.0       ``rst_n`` to ``u_slice0/rst_n``
slice outputs into crossbar credit logic     19      -195.5       ``u_slice3`` to ``credit_available``
other                                        5       -85.6
into slice inputs                            2       -54.9        ``maint_data`` to ``u_slice1``
===========================================  ======  ===========  ========================================

Most of these are not placement faults. A port that goes straight to a slice
pin (``rst_n``, ``scan_in``, ``scan_out``) has the 360 or 400 ps port budget
plus the slice's own share (about 360 ps of setup at the slice's ``rst_n``
pin, 218 ps of clock-to-output at ``scan_out``) and some 460 um of wire from
the west edge to the far slice, which no buffering fits in 875 ps. These need
a register at the top (a reset register near the west edge, and a retiming
flop on each slice chain's ``scan_out``) or other slice budgets. The sequencer
paths are 760 to 940 ps of logic between registers 20 to 60 um apart, which
only the RTL can shorten. The crossbar's credit logic takes 375 ps after the
slice's 270 ps clock-to-output.

The core port inputs are the part that placement can mend. The input
``core2_req_data[17]`` met 450 ps of buffers on its way from the pin at
x = 332 um to a request-queue register placed at x = 130 um, because the bank
hash in front of that register pulls it towards the crossbars. The next runs
hold each core port under its pins.

The clock tree, hold repair and routing were not run.
