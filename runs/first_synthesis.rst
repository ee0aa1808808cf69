First synthesis: cell counts and the number of sub-banks
========================================================

The plan sizes each level from an estimate: 62,000 cells per slice and
30,000 at the top, against the roughly 110,000 cells that one sign-off run
fits on the build machine at one level. The first synthesis of each level was
counted before any layout, with ``SUB_BANKS`` at its planned value of 2.

====================================  ========  ========  =========================
Level                                 Estimate  Cells     Source
====================================  ========  ========  =========================
Slice, ``SUB_BANKS`` = 2              62,000    45,075    slice_place_01
Slice, ``SUB_BANKS`` = 1              (none)    31,121    a trial synthesis
Top, slice as a hardened block        30,000    42,775    top_place_02
Top, after the timing round           30,000    47,844    top_place_07
====================================  ========  ========  =========================

With two sub-banks the slice is 27% under its estimate and far from both the
sign-off capacity and the size limit (1.5 times 124,000 cells). One sub-bank
would take it to 31,000 cells, further from the plan's size, and would halve
the lookup bandwidth that the throughput goal rests on. ``SUB_BANKS`` stays
at 2, which gives the planned 84 macros.

The top is 43% over its estimate, mostly in the 16-entry response queues
(about 20,000 cells) and the 10-entry core response buffers (about 8,600),
whose sizes the throughput and credit arithmetic of the specification fix.
It stays within the top's size limit (1.5 times 60,000) and within what one
sign-off run fits.
