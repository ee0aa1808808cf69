top_place_01: first placement of the top on the designed floorplan
=====================================================================

The top RTL of the working tree at 19:54 UTC was synthesized with the slice
as a black box and placed on the floorplan of the specification (die 419.064
by 334.800 um, band y = 126.36 to 208.44 um, reverse-index row x = 12.96 to
219.40 um). No slice had been placed yet, so the slice was a stand-in abstract
of our own with the planned outline and pin zones, and a Liberty view with a
flat 60 ps setup and 140 ps clock-to-output on every port. Timing is at the
slow corner with ideal clocks. The run decided that the floorplan places and
routes globally at full size, and gave the first track use at the band's
cuts.

Synthesis gave 43,223 cells (15,667 registers, 2,396 clock gates), against
the estimate of 30,000 and the locked ceiling of 60,000. The registers are
close to the 12,900 of the plan, but the mean cell is smaller, so the count is
higher while the area (about 7,700 um2 of cells before scan) is near the
planned 6,070 um2 plus scan.

Lines from the reports (the synthesis and global-route lines are in
``tools/logs/top_place.txt``)::

    scan: 15667 flops in 8 chains of 1958 1958 1959 1958 1958 1959 1958 1959
    band cells 10112 um^2 in rows of 24381 um^2, utilization 41.5%

The global route had no overflow on any layer (peak layer use M6 29%, M4 28%).
Its tightest spot, at 118% of what detailed routing fills, is the pin channel
of the third pair of reverse-index macros, and 0.4% of the die is above 100%. The wires that cross the band, counted from the route guides:

==============  ===========  ===========  ===========  ==========
Cut x (um)      M2           M4           M6           All
==============  ===========  ===========  ===========  ==========
109.7 (row)     215 / 1113   314 / 835    373 / 1190   902
218.4 (end)     501 / 1113   570 / 835    788 / 1190   1,859
222.4 (east)    817 / 2280   923 / 1710   634 / 1190   2,374
300.0           652 / 2280   888 / 1710   646 / 1190   2,186
==============  ===========  ===========  ===========  ==========

Each entry is wires over usable tracks. M2 and M4 count only the cell strips
north and south of the memories where the cut passes through a macro, and M6
is less the band's power straps. At the east end of the row the band carries
1,859 wires, about twice the 952 of the plan's count. The router spreads them
over M2 and M4 in the strips (65% and 68% of the M4 tracks there) and M6
(66%), so the margin that the plan kept in the strips is in use and the cut
still holds. The extra wires are local nets of the cells in the strips, which
the plan's count of port-to-port groups leaves out.

========================  ==================  ==================
Figure                    Run 01a (19:14)     Run 01 (19:54)
========================  ==================  ==================
Synthesized cells         43,041              43,223
Worst setup slack (ps)    -25.7               +25.2
TNS (ps)                  -36.8               0
Worst hold slack (ps)     -9.56               -9.48
========================  ==================  ==================

Run 01a, on the RTL of 19:14, failed only on the reverse-index compare into
``u_reverse_index.eviction_event`` (240 ps memory clock-to-output with the
10% derate, 391 ps of compare logic, and the register pulled 251 um east
towards the event counters) and on ``scan_out[13]``. The RTL of 19:54 rewrote
the reverse index and the path went. The clock tree, hold repair and routing
were not run, and the slice view was not yet the placed slice's.
