Runs
====

Each row is a run of the flow that decided something, and its record is the
``.rst`` file named in the first column. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the 25 ps setup and 8 ps hold uncertainty,
on ideal clocks until the clock tree is built. Hold is read at the fast
corner, before any hold repair for placed runs and after it for routed ones. Routing shows the global route of the placed
design: up to run 03 the peak demand of its most crowded cell against what
detailed routing fills with ease, from run 04 the number of congested cells in
the congestion report. Area is that of cells and macros, and utilization is
that area over the core. The DRC count is that of the router's own check
after detailed routing.

================  ======  ========  ========  ========  ========  ===========  =======  =======  ==========  =====
Run               Level   Stage     WNS (ps)  TNS (ps)  Hold      Routing      DRC      Cells    Area (um2)  Util.
================  ======  ========  ========  ========  ========  ===========  =======  =======  ==========  =====
slice_place_01a   slice   3_place   +25.1     0         -10.6     peak 112%    n/a      n/a      16,899      66%
slice_place_01    slice   3_place   +21.7     0         -7.3      peak 113%    n/a      49,341   16,669      68%
slice_place_02    slice   3_place   +27.4     0         -10.7     peak 109%    n/a      49,216   16,701      68%
slice_place_03    slice   3_place   +20.5     0         -10.8     peak 109%    n/a      49,560   16,727      69%
slice_place_04    slice   3_place   +20.8     0         -9.6      0 congested  n/a      49,844   16,733      69%
slice_place_05    slice   3_place   +22.6     0         -10.2     0 congested  n/a      50,600   16,886      69%
slice_place_06    slice   3_place   +15.9     0         -10.4     0 congested  n/a      50,633   16,889      69%
slice_place_07    slice   3_place   +14.5     0         -2.3      0 congested  n/a      50,959   16,911      69%
slice_place_08    slice   3_place   +24.9     0         -2.0      0 congested  n/a      50,874   16,922      69%
slice_route_01    slice   6_finish  +26.2     0         +10.7     0 congested  0        57,625   17,807      73%
slice_route_02    slice   6_finish  +17.9     0         +9.6      0 congested  0        55,147   17,610      72%
slice_power_01    slice   6_finish  +15.4     0         +9.8      0 congested  0        55,406   n/a         n/a
slice_signoff_01  slice   6_finish  +13.7     0         +9.3      0 congested  0        55,123   17,555      72%
slice_gatesim_01  slice   6_finish  n/a       n/a       n/a       n/a          n/a      55,123   n/a         n/a
slice_route_03a   slice   6_finish  -39.5     -2,335    -13.9     n/a          0        55,110   17,600      72%
slice_route_03b   slice   6_finish  +6.9      0         +10.5     0 congested  0        55,174   17,639      72%
slice_route_03    slice   6_finish  -1.6      -1.6      +10.7     0 congested  0        55,290   17,619      72%
slice_signoff_02  slice   6_finish  -1.6      -1.6      +10.7     0 congested  0        55,290   17,568      72%
slice_route_04    slice   6_finish  -17.6     -502.0    +8.5      0 congested  0        55,293   17,619      72%
slice_signoff_03  slice   6_finish  +19.5     0         +10.7     0 congested  0        55,293   17,619      72%
slice_signoff_04  slice   6_finish  +19.5     0         +10.7     0 congested  0        55,293   17,619      72%
slice_route_05a   slice   6_finish  -50.4     -825.9    +7.5      n/a          0        54,964   n/a         n/a
slice_route_05b   slice   6_finish  -9.6      -17.3     +8.8      n/a          0        55,424   n/a         n/a
slice_route_05    slice   6_finish  -17.8     -93.4     +6.1      n/a          0        55,500   n/a         72%
slice_signoff_06  slice   6_finish  +11.7     0         +11.6     n/a          0        55,500   n/a         72%
slice_signoff_07  slice   6_finish  +11.7     0         +11.6     n/a          0        55,500   n/a         72%
slice_signoff_08  slice   6_finish  +11.7     0         +11.6     n/a          0        55,500   n/a         72%
slice_power_02a   slice   6_finish  -16.5     n/a       +6.5      n/a          0        57,275   n/a         n/a
slice_power_02b   slice   6_finish  -36.7     -1,470.8  +2.8      n/a          0        57,640   n/a         n/a
slice_power_02c   slice   6_finish  -8.2      -34.1     +11.0     n/a          0        57,883   n/a         n/a
slice_power_02d   slice   6_finish  +12.5     0         +9.9      n/a          0        57,126   n/a         n/a
slice_power_02e   slice   6_finish  +20.1     0         +9.6      n/a          0        56,264   n/a         n/a
slice_power_02f   slice   6_finish  +1.1      0         +10.6     n/a          0        56,633   n/a         n/a
slice_power_02g   slice   6_finish  +5.7      0         +9.6      n/a          0        55,889   n/a         n/a
slice_power_02h   slice   6_finish  +25.1     0         +5.6      n/a          0        56,725   n/a         n/a
slice_signoff_09  slice   6_finish  +18.8     0         +8.9      n/a          0        56,264   n/a         73%
slice_signoff_10  slice   6_finish  +24.3     0         +9.1      n/a          0        56,725   n/a         73%
slice_route_27a   slice   6_finish  +1.0      0         +11.6     n/a          0        62,767   18,239      75%
slice_route_27c   slice   6_finish  +8.0      0         +10.9     n/a          0        56,051   17,666      72%
slice_signoff_11  slice   6_finish  +8.6      0         +10.8     n/a          0        56,051   n/a         72%
top_place_01a     top     3_place   -25.7     -37       -9.6      n/a          n/a      n/a      116,443     85%
top_place_01      top     3_place   +25.2     0         -9.5      peak 118%    n/a      n/a      116,554     85%
top_place_02      top     3_place   -278.9    -32,974   -9.6      peak 120%    n/a      n/a      118,264     86%
top_place_03a     top     3_place   -267.8    -30,458   -9.9      peak 119%    n/a      n/a      118,078     86%
top_place_03      top     3_place   -288.1    -21,022   -10.2     peak 118%    n/a      73,855   118,683     87%
top_place_04      top     3_place   -253.6    -13,205   -10.2     peak 118%    n/a      75,200   118,800     87%
top_place_05      top     3_place   -290.7    -15,673   -0.1      0 congested  n/a      75,222   118,704     87%
top_place_06      top     3_place   -249.8    -24,774   -1.8      0 congested  n/a      71,118   118,289     86%
top_place_07      top     3_place   -210.4    -5,294    -3.8      0 congested  n/a      80,393   119,784     87%
top_place_08      top     3_place   +113.1    0         -3.9      n/a          n/a      88,425   n/a         n/a
top_place_09      top     3_place   -87.7     -401.8    -3.7      0 congested  n/a      84,732   120,348     88%
top_place_10      top     3_place   +11.2     0         -3.8      0 congested  n/a      88,463   120,765     88%
top_place_11      top     3_place   n/a       n/a       n/a       n/a          n/a      n/a      n/a         n/a
top_route_01      top     5_route   -282.0    n/a       n/a       0 congested  230      n/a      n/a         n/a
top_route_02      top     5_route   +23.9     0         +10.6     0 congested  258      n/a      n/a         n/a
top_route_03      top     5_route   +11.5     0         +10.5     0 congested  255      n/a      n/a         n/a
top_route_04      top     5_route   -96.4     n/a       n/a       overflow     n/a      n/a      n/a         n/a
top_route_05      top     6_finish  -93.2     -1,235    +5.7      0 congested  0        88,172   121,086     88%
top_route_06      top     6_finish  -12.2     -22.8     +7.6      n/a          24       96,008   122,420     89%
top_route_07      top     5_route   -153.7    n/a       n/a       0 congested  stopped  n/a      n/a         n/a
top_route_08      top     6_finish  -3.9      -3.9      +8.1      0 congested  11       96,693   122,376     89%
top_clock_01      top     6_finish  -32.4     -1,345    +10.4     n/a          0        96,351   122,577     89%
top_route_09      top     6_finish  -63.7     -616.0    +11.3     0 congested  0        95,225   122,072     89%
top_route_10      top     5_route   n/a       n/a       n/a       0 congested  0        n/a      n/a         n/a
top_route_11      top     5_route   -41.3     n/a       -3.0      0 congested  23       n/a      n/a         n/a
top_route_12      top     5_route   n/a       n/a       n/a       0 congested  stopped  n/a      n/a         n/a
top_route_13      top     5_route   n/a       n/a       n/a       0 congested  stopped  n/a      n/a         n/a
top_route_14      top     6_finish  +14.3     0         +4.9      0 congested  0        92,852   122,019     89%
top_route_15      top     6_finish  +46.1     0         +0.2      n/a          0        n/a      n/a         n/a
top_route_16      top     5_route   n/a       n/a       n/a       overflow     stopped  n/a      n/a         n/a
top_route_17      top     6_finish  +35.4     0         +5.0      0 congested  0        97,777   122,591     89%
top_route_18      top     6_finish  +35.4     0         +5.0      0 congested  0        97,777   122,591     89%
top_route_19      top     6_finish  +35.4     0         +5.0      0 congested  0        97,777   122,591     89%
top_signoff_03    top     6_finish  +32.1     0         +6.4      0 congested  0        97,777   122,591     89%
top_route_20      top     6_finish  -27.7     -130.9    -4.6      overflow     14       93,919   122,194     89%
top_route_21      top     6_finish  +31.4     0         -3.7      0 congested  1        n/a      n/a         n/a
top_route_22      top     5_route   +26.2     0         -6.8      0 congested  36       n/a      n/a         n/a
top_route_23      top     6_finish  +31.3     0         +5.0      0 congested  0        95,108   122,273     89%
top_route_24      top     6_finish  +25.6     0         +5.1      0 congested  0        93,913   122,144     89%
top_signoff_04    top     6_finish  +33.9     0         +6.5      0 congested  0        93,913   122,144     89%
top_route_25a     top     6_finish  +43.7     0         +5.6      n/a          0        95,663   n/a         n/a
top_route_25b     top     6_finish  +6.3      0         +5.0      n/a          0        94,612   n/a         n/a
top_route_25      top     6_finish  +33.2     0         +4.6      n/a          0        95,180   n/a         n/a
top_signoff_05    top     6_finish  +33.9     0         +6.5      0 congested  0        93,913   122,144     89%
top_signoff_06    top     6_finish  +38.9     0         +5.6      n/a          0        95,180   n/a         n/a
top_route_26a     top     5_route   n/a       n/a       n/a       n/a          150-180  n/a      n/a         n/a
top_route_26b     top     5_route   n/a       n/a       n/a       n/a          2        n/a      n/a         n/a
top_route_26c     top     5_route   n/a       n/a       n/a       n/a          106-118  n/a      n/a         n/a
top_route_26      top     6_finish  +33.4     0         +4.4      n/a          0        95,398   n/a         n/a
top_signoff_07    top     6_finish  +38.9     0         +5.6      n/a          0        95,180   n/a         n/a
top_signoff_08    top     6_finish  +41.0     0         +5.4      n/a          0        95,398   n/a         n/a
top_power_02b     top     6_finish  -0.5      -0.7      +5.2      n/a          0        98,486   n/a         n/a
top_power_02d     top     6_finish  +5.9      0         +4.9      n/a          0        94,916   n/a         n/a
top_power_02e     top     6_finish  +15.2     0         +5.1      n/a          0        93,386   n/a         n/a
top_power_02g     top     6_finish  -31.0     -533.6    +4.9      n/a          0        94,291   n/a         n/a
top_power_02h     top     6_finish  +37.2     0         +4.9      n/a          0        95,883   n/a         n/a
top_signoff_09    top     6_finish  +24.0     0         +4.5      n/a          0        93,386   n/a         n/a
top_signoff_10    top     6_finish  +36.7     0         +3.3      n/a          0        95,883   n/a         n/a
top_route_27a     top     6_finish  -4.7      -5.7      +5.0      n/a          0        99,821   n/a         n/a
top_route_27b     top     6_finish  +30.9     0         +4.4      n/a          0        103,147  123,036     90%
top_route_27c     top     6_finish  +22.6     0         +4.8      n/a          0        104,812  123,401     90%
top_route_28      top     6_finish  +22.6     0         +4.8      n/a          0        104,812  123,401     90%
top_signoff_11    top     6_finish  +28.7     0         +5.3      n/a          0        104,812  n/a         n/a
================  ======  ========  ========  ========  ========  ===========  =======  =======  ==========  =====

Top routes 09 to 13 (the group copies, the memories' clock taps and hold
on extracted wires) are recorded in ``top_route_09.rst``, and run 14, the
top of the release, with its whole sign-off in ``top_signoff_02.rst``. The
slice's whole sign-off of the release is ``slice_signoff_02.rst``. Slack of
top runs 09, 11 and 14 is the flow's after extraction, before the routed ECO
for run 11.

The slice's useful skew at its lookup-ready registers is recorded in
``slice_route_04.rst``; its row gives the flow's own view, in which the
``walk_data`` outputs miss, and the record gives sign-off's slack. Top runs 15
to 19 change only the supply grid and the routed ECO's margin, and are
recorded in ``top_power_01.rst``: run 15 is layout A, run 16 was stopped in
its detailed route, runs 17 and 18 are layouts B and C, and run 19, the top of
release 1.1, is layout D, layout B with dense M8-M9 via arrays. Runs 17 to 19 share one
placement and route, and their slack is the flow's after the routed ECO.
The whole sign-offs of release 1.1 are ``slice_signoff_03.rst`` and
``top_signoff_03.rst``, whose slack is sign-off's.

Top placement 11 and 11a (a placement guide for the east slices' copy of the
maintenance register, judged at placement) are recorded in
``top_place_11.rst``.
Top runs 20 to 24 (the port buffers, the trimmed slice clock pins and two
tries at the route's stall) are recorded in ``top_route_20.rst``; runs 20 to 22
ended with router violations, so the routed ECO did not run on them, and
their slack is the flow's after extraction. The whole sign-offs of release
1.2, both ``SIGNOFF PASS``, are ``slice_signoff_04.rst`` and
``top_signoff_04.rst``, whose slack is sign-off's.

The testbench checks for the top's surviving mutants are recorded in
``top_mutants_01.rst``, and the proof that the slice's one survivor changes
no output in ``slice_mutants_01.rst``.

Runs 01a and 01 are recorded in ``slice_place_01.rst``, runs 02 and 03 in
``slice_place_02.rst``, runs 04 and 05 in ``slice_place_04.rst``, run 06 in
``slice_place_06.rst``, run 07 in ``slice_place_07.rst``, run 08 in
``slice_place_08.rst``, the routed slices 01 and 02 in
``slice_route_01.rst``, the slice grid run in ``slice_power_01.rst`` and the
whole sign-off of the frozen slice in ``slice_signoff_01.rst`` (its slack is
sign-off's), and runs 03a, 03b and 03 on the port budgets of the placed
instances in ``slice_route_03.rst`` (run 03a's slack is the flow's, that of
runs 03b and 03 sign-off's). ``slice_gatesim_01.rst`` finds the cause of that
run's failed gate simulation in the testbench's scan phase, and decides no
layout figure. The log lines of synthesis and global routing that these
records rest on are kept in ``tools/logs/slice_place.txt``, and the
simulator's lines of the gate simulation in ``tools/logs/slice_gatesim.txt``.

Top runs 01a and 01 are recorded in ``top_place_01.rst``, run 02 in
``top_place_02.rst``, runs 03a and 03 in ``top_place_03.rst``, run 04 in
``top_place_04.rst``, run 05 in ``top_place_05.rst``, run 06 in
``top_place_06.rst``, run 08 (the frozen RTL, its slack in the functional
mode) in ``top_place_08.rst``, runs 09 and 10 (the reverse index's group copies,
also in the functional mode) in ``top_place_09.rst``, the routed run 01 in ``top_route_01.rst`` and runs 02
to 05 in ``top_route_02.rst`` and run 06 (the frozen RTL) in
``top_route_06.rst``, and its whole sign-off in ``top_signoff_01.rst``.
Routing runs 07 and 08 (the east end of the reverse-index row) are recorded in
``top_route_07.rst``. Run 07 was stopped in its detailed route, so its slack is
that of the global routes.
The clock tree balanced against the slices (top_clock_01) is recorded in
``top_clock_01.rst``.
The routing runs 01 to 04 were stopped or
failed before extraction, so their slack is that of the global routes after
repair. A top's area and utilization count the four slices as
macros over the whole core. The band's own utilization is in each record,
and the tool lines that the top records rest on are in
``tools/logs/top_place.txt``, those of routing runs 07 and 08 in
``tools/logs/top_route.txt``.

Slice runs 05a, 05b and 05 (port budgets taken again from top_route_24) are
recorded in ``slice_route_05.rst``, and top runs 25a, 25b and 25 (the east
maintenance registers) in ``top_route_25.rst``; their slack is the flow's.
The one ``make signoff`` of release 1.3 (slice_signoff_06 and
top_signoff_06, slack from sign-off) and the repeat of release 1.2 from a
clean clone (top_signoff_05) are recorded in ``top_signoff_06.rst``.
Top runs 26a to 26c and 26 (the detailed route's stall at the clock gates)
are recorded in ``top_route_26.rst``. Runs 26a and 26c were stopped in their
detailed route, and their DRC column gives the range of the stalled passes;
run 26b was a detailed route alone on top_route_25's database, and its count
is what the router's last steps left.
The repeat of release 1.3 from a clean clone (top_signoff_07, with
slice_signoff_07) and the one ``make signoff`` of release 1.4
(top_signoff_08, with slice_signoff_08), slack from sign-off, are recorded
in ``top_signoff_08.rst``.
The memory clock gates, the flow's timing of the slice's outputs and the
slice's fixed pins (slice and top runs 02a to 02h; the top's runs 02a, 02c
and 02f are left out, 02a and 02f because only their slices were judged, 02c
because it was stopped in its tree) are recorded in ``top_power_02.rst``,
with the flow's slack; the runs 02 took the whole flow of both levels in the
working tree. The whole sign-off of 02e's layouts (top_signoff_09, with
slice_signoff_09, slack from sign-off), whose slice pins had moved, is
recorded in ``top_signoff_09.rst``. The one ``make signoff`` of release 1.5
(top_signoff_10, with slice_signoff_10, slack from sign-off) is recorded in
``top_signoff_10.rst``.
The layouts of the three RTL mends (slice runs 27a and 27c, top runs 27a to
27c, with the flow's slack) are recorded in ``top_route_27.rst``; slice run
27b repeated 27a's slice exactly and has no row.
The routed ECO that holds the slices' input budgets (top_route_28, the
flow's slack, on 27c's databases up to the route) is recorded in
``top_route_28.rst``. The one ``make signoff`` of release 1.6
(top_signoff_11, with slice_signoff_11, slack from sign-off) is recorded in
``top_signoff_11.rst``.
