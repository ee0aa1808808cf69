slice_place_01: first placement of the slice at full size
=========================================================

The slice was synthesized from the RTL in the working tree (44,000 to 46,000
cells, 10,400 registers, 1,500 inferred clock gates), placed with scan flops
and stitched chains, and timed at 0.900 ns. Two floorplans were run on
nearly the same netlist. Run 01a used a trial outline of 195.3 by 133.9 um with
6 um channels between SRAM columns and the shared ports spread around the
clock pin. Run 01 used the designed outline of 202.2 by 124.2 um, with the
column order, rows and pin zones of the specification's floorplan, 5 um pin
channels, and the shared ports in zone A and the lookup and response ports in
zone B.

Both met timing at placement with ideal clocks. The designed floorplan came
out 3 ps worse, which is within what a change of the netlist or another
placement draw moves, and its peak routing demand is the same.

Lines from the reports of run 01::

    scan: 10386 flops in 8 chains of 1298 1298 1298 1299 1298 1298 1298 1299
    Design area 16669 um^2 68% utilization.

Its global route found no overflow. The most crowded routing cell, at
(103, 29) um near the clock pin, asked for 113% of what detailed routing fills
with ease, and 1% of the die asked for more than 100%.

The worst paths start at input ports and run through ten or more levels of
logic before their first register (``walk_ready`` to the miss queue's walk
counter, ``maint_data`` to ``lookup_ready``). The worst register-to-register
path, from the miss queue's walk pointer to the maintenance unit's walk
request, had 34.7 ps of slack.

=============================  ===========  ===========
Figure                         Run 01a      Run 01
=============================  ===========  ===========
Outline (um)                   195.3x133.9  202.2x124.2
Worst setup slack (ps)         +25.1        +21.7
Worst hold slack, ideal (ps)   -10.6        -7.3
Peak routing demand            112%         113%
Utilization                    66%          68%
=============================  ===========  ===========

We kept the designed floorplan. Hold is not repaired before the clock tree is
built, so the hold figures only show that input paths are short. No detailed
routing was run, so there is no DRC count, and the power grid was not checked.
