top_route_02: repair on global routes, and the crowded guide edges
==================================================================

Runs 02 to 05 follow top_route_01 with the same RTL. Runs 04 and 05 use the
slice views of slice_route_02.

Run 02 left the repair of limits out on the global routes (no limit was
broken) and the setup of ``scan_en`` and ``test_mode`` at the functional
clock out of the flow's view. Setup repair on the global routes then went from
-144 ps on 116 endpoints to +23.9 ps, and hold to +10.6 ps. The detailed route
began with 44,660 violations, but stayed at 250 to 260 from the seventh
iteration on and was stopped after the tenth (15 minutes).

Nearly all of what was left is M2 spacing on two single tracks across the
band east of the reverse index, at y = 147.26 and y = 187.76 um, just outside
the inner edges of the core port guides (126.4 to 146.4 and 188.4 to
208.4 um)::

    violation type: Metal Spacing
        srcs: net:_025540_ net:net48753
        bbox = (244.6610, 147.2580) - (244.6870, 147.2760) on Layer M2

The placer keeps other cells out of a guide, and the rows along each inner
edge were 80 to 90% full against 30 to 60% inside the guides. Run 03 (with the
clock tree built again without the scan setup, which brought function mode
from -104 to +1 ps) padded the cells within 2.7 um of each edge by two sites, which brought those rows to
40 to 63%, yet the route stalled again at 255, on the same two tracks. The
cells there turned out to be the core ports' clock gates, 136 a port, with
their BUFx12 and BUFx24 tree buffers. The gates carry top-level names
(``clockgate$_NNNN``), so the guides, which take cells by the name
``u_core_portN.*``, had left them outside, piled against the edge next to the
registers that they clock.

Run 04 puts each clock gate into the guide of the port whose registers it
clocks. The global route passed, but a limit was broken on it, and the repair
of limits, which the flow then still ran where a limit was broken, buffered
17,543 nets into and over the slices for crosstalk once more::

    [INFO RSZ-9972] Found 11646 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 19386 buffers in 17543 nets.

Setup fell to -992 ps, repair brought it back to -96 ps only, and the
incremental global route then overflowed and stopped the stage (GRT-0232).
The routing stage now makes no repair of limits at all, and its summary
counts the limit violations left. Run 05 is that.

Run 05 routed clean: no router violation after the third iteration, no
unrouted net, no antenna violation and no limit violation. The whole top,
synthesis to GDS and the reports of each mode, took 19 minutes, of which the
detailed route took 3.5 minutes at 8 threads. It misses setup by 93 ps on extracted parasitics
(``6_finish_summary.rpt`` and ``6_finish_modes.rpt``)::

    func_setup_worst_slack_ps -93.2
    func_setup_tns_ps -1234.5
    func_hold_fast_worst_slack_ps 5.7
    shift_hold_fast_worst_slack_ps 5.6
    clock_slow_register_latency_ps 386.9 464.6
    clock_slow_sram_latency_ps 351.8 410.4
    clock_slow_block_pin_ps u_slice0/clk 177.6
    router_violations 0

All 25 failing endpoints are inputs of reverse-index memories (way 4 worst,
``ce_in`` and ``addr_in``). On the worst path the launching register sits
behind a clock gate at 435 ps, the memory is clocked at 360 ps through its own
buffer, and five hold buffers (125 ps) stand on the enable, which the fast
corner needs for the memory's 50 ps hold. The tree put the memories within
16 ps of the mean register arrival on estimated wires, but after routing they
came 35 to 60 ps early, as the slice's memories did (slice_route_01). Setup
repair on the global routes was taken back (it ended worse when timed in
full), and the ECO stage found nothing to size on these paths. The clock
gates in the guides also cost slack: run 03, with the same tree settings and
the gates outside, met setup on the global routes (+11.5 ps).

Across both levels the sinks of ``clk`` arrive between 352 ps (a top memory)
and 465 ps (a top register) at SS, 113 ps apart, under the 640 ps and 120 ps
of the specification. The slice registers see 397 to 438 ps and the slice
memories 373 to 419 ps. These figures add the top's arrival at each slice pin
to the slice's own latency, and no flat timing was run.

The next fix is to aim the memory buffers later than the mean register
arrival by what routing takes off long feed wires, or to move each late
memory's buffer to a later tap in the ECO stage on extracted parasitics.

=======================================  ========  ========  ========  ========
Figure                                   Run 02    Run 03    Run 04    Run 05
=======================================  ========  ========  ========  ========
Setup after the tree, function (ps)      -103.8    +1.2      -7.2      -7.2
Setup after repair on global routes      +23.9     +11.5     -96.4     -65.9
Buffers from the repair of limits        none      none      19,386    none
First detailed-route violations          44,660    39,941    n/a       8,959
Violations at the end                    258       255       n/a       0
=======================================  ========  ========  ========  ========
