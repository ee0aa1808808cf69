top_route_26: the clock gates' nets on the default routing rule
===============================================================

The top's detailed route of release 1.3 (top_route_25) reached zero
violations only in the router's last steps. From its fifth to its twelfth
pass it held 131 to 135 violations, nearly all M2 spacing, and global
routing had no overflow. The runs below find the cause and remove it. Each
is the top from ``make top`` on the slice of slice_signoff_06 (its views
unchanged), at four threads and eight for routing.

Where the violations were
-------------------------

A copy of top_route_25's routing stage saved its database before detailed
routing, and the router's report of the stalled pass was read against it
(134 violations after pass 8):

* 110 lie on ICGx1 clock gates, and 72 of those at the same spot in the
  flipped rows: on the M2 track between the gate's enable (``ENA``) and
  test-enable (``SE``) pins, which stand one M1 pitch apart, with the
  enable's and the test enable's nets as the two sources;
* the rest are single cells (OA332x1, AO32x1, buffers), spread over the band,
  with no cluster.

A second copy stopped after eight passes without the router's last steps
and kept its wires. Around two of the failing gates (``clockgate$_60`` and
``clockgate$_309``) the gate's own gated clock runs on M2 across the whole
cell, over its enable and test-enable pins, to a via west of it. That net
carries the double-spacing rule, so it takes two of the four M2 tracks over
the pins; both pins are then entered on the one track left and meet there.
The tree builder gives the rule to every level of the top's tree, because
the slices cover over a quarter of the core; at the slice only its upper
levels have it (20 nets), and the slice's route closes in six passes. The
top had 3,200 ruled nets, 3,024 of them at a clock gate's input or output.
The router's last steps wrote the rule's wires of 285 nets as taper
near their pins, and
only then did the count fall (115, 58, 41, 0).

Attempts
--------

* top_route_25, release 1.3, no change: 41,199, 14,034, 2,393, 548, 152,
  135, 131, 134, 131, 133, 134, 131; the last steps 115, 58, 41, 0.
* Run 26a, one free site each side of every ICGx1: ..., 668, 231, 188, 198,
  169, 154, 161, 150, 156, 155, 180; stopped after pass 15.
* Run 26b, the router's option that lets wires leave the tracks, on
  top_route_25's database before detailed routing: 43,230, 15,248, 2,107,
  361, 217, 138, 138, 124, 135, 129, 134 (its limit of 11 passes); the last
  steps left 2.
* Run 26c, the default rule on the 285 clock nets into gates: 49,170,
  34,322, 3,033, 583, 259, 147, 146, 118, 112, 113, 113, 110, 106, 113;
  stopped after pass 14.
* top_route_26, the default rule on every ruled net at a clock gate, input
  or output (3,024 nets): 39,657, 7,105, 948, **0** at pass 4 of 16, in
  2 minutes; the last steps 1, 8, 34, 0.

Padding (26a) gave the pins room sideways, but the conflict lies inside the
gate, under its own gated clock, so it did not help. Off-track wires (26b)
changed nothing. The rule taken off the gates' clock inputs only (26c)
left the gated clocks over the pins, and the route still stalled at about
110. Runs 26a and 26c were stopped once they had stalled; 26b ran on a
scratch copy of the routing stage.

The change is in ``flow/top/4_cts_balance.tcl``, after the tree is balanced
against the slices: every net with the rule that touches an ICG keeps the
default rule. The trunk's other 176 ruled nets, the slices' clock pins
among them, keep theirs.

Result
------

=================================  ==========================  ================
Figure                             top_route_25                top_route_26
=================================  ==========================  ================
Global route overflow              0                           0
Detailed route, zero at pass       none before its last steps  4 of 16
Detailed route time                7.0 min                     2.1 min
Routed ECO, violations a pass      1,321, 0, 0                 978, 0, 0
Flow setup, SS                     +33.2 ps                    +33.4 ps
Flow hold, FF                      +4.6 ps                     +4.4 ps
Cells                              95,180                      95,398
SLVT share                         17.4%                       17.5%
Flat setup / hold (``make flat``)  +33.2 / +4.6 ps             +33.5 / +4.4 ps
Flat skew SS / FF                  93.2 / 56.3 ps              94.1 / 57.7 ps
Flat insertion SS / FF             502.8 / 303.0 ps            503.5 / 304.7 ps
Slice pins over budget             0                           0
Layout check                       0 faults                    0 faults
=================================  ==========================  ================

Flat timing (``make flat`` on the routed levels)::

    mode     corner check    worst_ps       tns_ps    failing
    func     slow   setup       33.45         0.00          0
    func     slow   hold        15.60         0.00          0
    func     fast   hold         4.36         0.00          0
    shift    fast   hold         3.37         0.00          0
    capture  fast   hold         3.37         0.00          0
    flat timing: PASS
    CHECK PASS clock_insertion
    CHECK PASS flat_timing

The clock gates' nets are short (a gate and its one buffer or its
registers), so without the wider spacing their coupling changed the flat
skew by under 2 ps. The whole sign-off of this layout is top_signoff_08.
