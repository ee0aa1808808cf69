top_place_04: top scan chains that end at the west edge
=========================================================

The shared stitching script cuts a block's flops into strips by x, one chain
a strip, and suits the slice, whose scan pins are spread along its pin edge.
The top's scan ports are all on the west edge, so in top_place_03 the chains
of the eastern strips ended up to 400 um from their ``scan_out`` ports. Those
ports have the functional 400 ps output budget, and three of them failed::

    scan_out[37] -6.2
    scan_out[38] -19.6
    scan_out[39] -60.6

The top now has its own stitching script. Each chain takes a horizontal strip
of the band, runs east along the strip's upper half and comes back west along
its lower half, so its last flop is near the west edge. RTL (20:50 UTC),
slice views (20:23) and guides are those of top_place_03.

Lines from the reports::

    scan: 15667 flops in 8 chains of 1958 1958 1959 1958 1958 1959 1958 1959
    wns max -253.56
    tns max -13205.39
    worst slack min -10.21
    band cells 12358 um^2 in rows of 24381 um^2, utilization 50.7%

=====================================  ==========  ==========
Figure                                 Run 03      Run 04
=====================================  ==========  ==========
Worst top ``scan_out`` slack (ps)      -60.6       +243.2
Worst setup slack (ps)                 -288.1      -253.6
TNS (ps)                               -21,022     -13,205
Placed cells (no taps)                 73,855      75,200
SLVT share                             19%         22%
Wires across the row end, x = 218.4    1,295       1,357
Peak layer use of the global route     M6 33%      M6 33%
=====================================  ==========  ==========

Every top ``scan_out`` port now meets its budget. TNS also fell by 7.8 ns,
because the stitched chains no longer pull flops east and west across the
band during the timed placement that follows the stitch. The global route has
no overflow on any layer.

What binds is now outside placement. These causes remain, by register group:

===========================================  ======  ===========
Cause                                        Groups  Worst (ps)
===========================================  ======  ===========
scan ports wired straight to a slice         40      -253.6
``rst_n`` to registers across the band       15      -171.6
sequencer logic between its own registers    4       -137.8
shared maintenance bus to the east slices    2       -131.0
core port inputs with logic before the flop  46      -130.0
slice outputs into crossbar logic            7       -27.3
===========================================  ======  ===========

The maintenance bus is registered in the sequencer at the west end and must
reach the east slices' maintenance pins, which the MY and R180 orientations
put at the far east end of those slices, about 400 um away. The scan and
reset rows need a top register in front of the slices, and the core port
rows need the bank hash behind the core input register.

The sign-off command's early check on this DEF, with the corrected memory
derate, gave SIGNOFF PARTIAL with lock, placement (taps of all 75,200
cells), exceptions, constrained and sdc passed in every mode and corner::

    PASS  sdc          29 of 29 items passed, 326 s

The clock tree, hold repair and routing were not run.
