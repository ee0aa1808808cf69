top_place_03: core ports held under their pins
================================================

In top_place_02 the core port registers were pulled towards the crossbars,
up to 200 um from their pins, and 40 register groups failed on paths from
the core ports' inputs. A core pin is at the die edge, 124 um above or below
the band, and its input budget of 360 ps already leaves only 475 ps for the
wire over the slice, the logic and the setup. We added one placement guide
per core port, a box in the band below (or above) its pin group, and kept the
RTL and the slice views fixed for the comparison (RTL of 20:50 UTC, slice
views of 20:23, 42,955 cells).

Three tries were needed:

* Run 03a made the guides before the scan swap. The swap makes every flop
  anew, so only the core ports' gates stayed in the boxes, and the registers
  were again placed up to 200 um away (-267.8 ps, TNS -30,458 ps).
* The next two tries made the guides after the swap, 45 um wide and half the
  band high. Detailed placement stopped on both, 4,540 sites short, because
  the placer keeps every other cell out of a guide and the eight boxes took
  the whole band east of the reverse-index row, where the crossbars, the
  response queues and the registers also stand (the placer's message is in
  ``tools/logs/top_place.txt``). A soft guide type behaved the same.
* Run 03 uses strips 45 by 20 um along the band edge, after the swap.

Lines from the reports of run 03::

    floorplan: core_port0 guide 225.5-270.5 x 188.4-208.4, 684 cells
    wns max -288.07
    tns max -21022.34
    worst slack min -10.20
    band cells 12241 um^2 in rows of 24381 um^2, utilization 50.2%

=====================================  ==========  ==========
Figure                                 Run 03a     Run 03
=====================================  ==========  ==========
Worst setup slack (ps)                 -267.8      -288.1
TNS (ps)                               -30,458     -21,022
Worst core port input path (ps)        -217.2      -145.4
Wires across the row end, x = 218.4    1,865       1,295
M4 use in the strips there             66%         44%
Band utilization                       47.7%       50.2%
=====================================  ==========  ==========

TNS fell by a third and the worst core port path by 72 ps. The worst path
did not move: it is ``u_slice1/scan_out`` to the port ``scan_out[15]``
(-288.1 ps), which no placement mends (top_place_02). The remaining core
port misses are logic: ``core4_req_data[5]`` reaches its request-queue
register after 360 ps of port budget, 271 ps of the bank hash and 228 ps of
buffers over 150 um, so the hash must move behind the core input register.
Fewer wires cross the row end because the request queues no longer stand
west of it.

The placed design holds 73,855 cells without taps, of which 19% are SLVT
(limit 32%). Repair added about 31,000 buffers to the 42,955 synthesized
cells, most of them on long band nets and on the failing paths above, so this count will fall as the RTL closes
those paths.

The sign-off command's early check on this DEF passed lock, placement,
exceptions and constrained in every mode, and failed sdc on one item: the
10% early derate on the memories' setup and hold checks (``-cell_check``)
made them easier. The derate now covers the memories' delays only, as for
the slice, and the early check of top_place_04 passed with it. The clock
tree, hold repair and routing were not run.
