top_route_25: east maintenance registers beside the east slices
===============================================================

The flat check of release 1.2 (top_route_24 with slice_signoff_04) met every
path but found 177 maintenance and injection-mask pins of ``u_slice1`` to
``u_slice3`` over their 450 ps budget, by up to 102.7 ps. The cause was
distance: the east slices' copy of the maintenance register sat by the
sequencer at x = 19 to 43 um, the one injection-mask register near the
register file, and the east slices' pins at x = 369 to 394 um.
top_place_11 had tried to move the maintenance copy alone and judged it at
placement, where unbuffered wires made the path into the copy miss by
54.7 ps. These runs carry the idea through the tree, routing and repair:

* ``rtl/stlb_registers.sv`` keeps an east copy of the injection mask,
  loaded in the same ``axi_clk`` cycle from the same byte-lane writes
  (commit 8ab1866); the bench passes unchanged (15 of 15 items);
* ``flow/top/2_floorplan.tcl`` holds the east copies of the maintenance word
  and the mask and the east valid bits ``maint_valid[1]`` and ``[3]`` in a
  guide at x = 372 to 396 um in the middle of the band, between the east
  slices' pins (130 registers).

Run 25a is that top on the slice of slice_signoff_04, run 25b on the slice of
slice_route_05b, and run 25 on the slice of slice_route_05. In runs 25a and
25b the guide also held ``report_ready[1]`` and ``[3]``.

===================================  ============  ===========  ===========  ===========
Figure                               top_route_24  run 25a      run 25b      run 25
===================================  ============  ===========  ===========  ===========
Flow setup, SS                       +25.6 ps      +43.7 ps     +6.3 ps      +33.2 ps
Flow hold, FF                        +5.1 ps       +5.6 ps      +5.0 ps      +4.6 ps
Cells                                93,913        95,663       94,612       95,180
SLVT share                           16.3%         20.3%        16.3%        17.4%
Router violations after the ECO      0             0            0            0
Flat setup / hold                    +12.4 / +5.1  not run      +6.3 / +5.0  +33.2 / +4.6
Slice pins over budget (setup)       184           not run      2            0
Slice pins over budget (hold)        96            not run      0            0
Flat skew SS                         118.8         not run      118.0        93.2
Insertion SS                         539.8         not run      525.3        502.8
===================================  ============  ===========  ===========  ===========

In run 25b two pins stayed over budget. ``u_slice0/inject_mask[32]`` saw 474.9 ps from the west register,
still in the maintenance group's 450 ps. ``u_slice1/report_valid`` missed its
output budget by 10.4 ps: with ``report_ready[1]`` in the guide, its path ran
from the pin to the intake count at the west end and back east into that
register. Run 25 therefore leaves the ready bits by the sequencer and gives
``report_ready`` and the masks groups of their own in the slice
(slice_route_05). In run 25 the east slices' ``maint_data`` pins see at most
280.5 ps of the top and their mask pins 323.2 ps. The worst top sides of
every group are in the specification,
section Slice ports; every group is within its budget in every instance,
for setup at SS and for hold at FF::

    flat timing: PASS
    CHECK PASS clock_insertion
    clock_skew_ps 93.2 (limit 120)        (SS)
    insertion_delay_ps 502.8 (limit 640)  (SS)

Flat setup and hold (``make flat`` on the routed levels, func)::

    mode     corner check    worst_ps       tns_ps    failing
    func     slow   setup       33.24         0.00          0
    func     slow   hold        16.50         0.00          0
    func     fast   hold         4.57         0.00          0

The skew fell because the slice of slice_route_05 spreads its own registers
over 85.0 ps at SS, against 114.1 ps in slice_signoff_04; the top registers
spread over 55.7 ps.

The detailed route still stalls: 131 to 135 violations from its sixth to its
twelfth pass, then 115, 58, 41 and 0 in the passes of its second round. Its
global route ends with no overflow. The stall stays listed in the
integration notes.

Each build, slice and top to GDS, took a few minutes at four threads (eight
for routing). The whole sign-off of this layout, from a clean checkout, is
top_signoff_06.
