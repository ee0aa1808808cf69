slice_place_07: buffers at the slice ports
==========================================

Sign-off's electrical check asks for a buffer at each port that switches. Up
to run 06 the placement stage left the ports to repair alone, which buffered
only long or heavy port nets: ``scan_out[7]``, whose chain ends in the far
east strip and runs back to zone A, reached its pin with a 453 ps slew. The
placement stage now puts a buffer on every switching port before repair: 293
at inputs and 227 at outputs, where the six other outputs already ended at a
buffer. The clock and ``test_mode``, which the slice RTL doesn't read, get
none.

=======================================  ==========  ==========
Figure                                   Run 06      Run 07
=======================================  ==========  ==========
Cells placed                             50,633      50,959
SLVT share                               8.7%        9.5%
Worst setup slack, placement (ps)        +15.9       +14.5
Worst setup slack, global routes (ps)    +4.0        +1.0
Worst hold slack, ideal clocks (ps)      -10.4       -2.3
Congested routing cells                  0           0
=======================================  ==========  ==========

The worst path is still ``maint_data`` into the maintenance unit's command
FIFO count. The port buffers took 1 to 3 ps from the port paths and gave the
input paths enough delay to clear most of the hold misses of ideal clocks. The
buffers came out SLVT, which the 32% limit still allows with room. The
electrical check itself runs only on a routed layout, so it was not run.

The placement stage now also stops when more than 32% of the cells are SLVT
(``flow/common/3_place_cells.tcl``). Run on this database with the limit set
to 5% it failed with "9.5% of the cells are SLVT, over the limit of 5%", and
at 32% it passed. A rerun of the stage gave the same figures.
