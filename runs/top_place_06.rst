top_place_06: placed top on the placed slice's views of 21:07
===============================================================

This is the top placed at full size on the designed floorplan, with the
slice's abstract and timing views written at 21:07 UTC from its placed
database (ideal clocks) and the top RTL of 20:50. Flow and floorplan are
those of top_place_05. Synthesis gave 42,775 cells (15,667 registers, 2,419 clock gates),
against the estimate of 30,000 and the locked ceiling of 60,000.

Lines from the reports (the repair and global-route lines are in
``tools/logs/top_place.txt``)::

    floorplan: die 419.064 x 334.800, band 126.36 to 208.44, reverse-index row 12.96 to 219.40
    cells 71118
    cells_SLVT 14603 20.5%
    setup_worst_slack_ps -249.8
    setup_tns_ps -24774.3
    hold_worst_slack_ps -1.8
    band_utilization_pct 48.6
    routed_setup_worst_slack_ps -276.6
    routed_setup_tns_ps -11153.7
    congested_gcells 0

The flow times the layout with the scan controls free. Timed on the same
database with ``scan_en`` and ``test_mode`` held low, as in the functional
sign-off mode, the worst slack is the same and TNS is -10,196 ps, because
the 2,419 clock gates' test enables, which ``scan_en`` drives from the west
edge, then drop out.

=======================================  ==========  ==========
Figure                                   Run 05      Run 06
=======================================  ==========  ==========
Slice views                              20:23       21:07
Placed cells (no taps)                   75,222      71,118
SLVT share                               21.5%       20.5%
Worst setup slack (ps)                   -290.7      -249.8
TNS, scan controls free (ps)             -15,673     -24,774
TNS, functional mode (ps)                n/a         -10,196
Worst hold slack, ideal clocks (ps)      -0.1        -1.8
Band utilization                         50.3%       48.6%
Wires across the row end, x = 218.4      1,356       1,694
M4 and M6 use at that cut                46%, 52%    60%, 60%
Congested routing cells                  0           0
=======================================  ==========  ==========

In functional mode the failing register groups are:

===========================================  ======  ===========
Cause                                        Groups  Worst (ps)
===========================================  ======  ===========
slice scan ports wired straight to a port    3       -249.8
sequencer logic between its own registers    4       -236.4
``rst_n`` to registers across the band       41      -192.4
core port inputs with logic before the flop  34      -160.2
other top logic                              12      -113.3
shared maintenance bus to the east slices    2       -64.4
slice outputs into top logic                 1       -12.0
===========================================  ======  ===========

The target of -45 ps is missed by about 205 ps. Placement has done what it
can on these paths (top_place_02 to 04). What binds now is the RTL and the
plan: the slices' scan and reset ports need a register at the top, the
sequencer needs its removal count and shootdown acknowledge pipelined, and
the core ports need the bank hash behind their input register.

The band still routes globally without congestion. Against the plan's count
of 952 wires over M6 at the east end of the reverse-index row, 1,694 wires
cross there, 713 on M6 (60% of its usable tracks) and the rest on M2 and M4
in the cell strips beside the memories (60% of the M4 tracks there). The
open tool's congestion map of the band shows the same hot spots: that cut,
and the two edges of the core port strips east of it.

The sign-off command's early check on this DEF gave SIGNOFF PARTIAL with
lock, placement (taps of all 71,118 cells), exceptions, constrained and sdc
passed in every mode and corner::

    PASS  constrained  26 of 26 items passed, 346 s
    PASS  sdc          29 of 29 items passed, 348 s

The clock tree, hold repair and routing were not run, and the slice views
had no clock tree, so the slice clock latencies in them are not final.
