top_route_01: first detailed route of the top, stopped
======================================================

The top of top_place_07 (same RTL) was placed again on the slice views of
slice_route_01 and taken through the clock tree and into routing. The clock
tree met its aims at once. The detailed route did not converge and was
stopped after ten iterations, with 230 violations left.

Clock tree (``4_cts_summary.rpt``)::

    clock_slow_register_latency_ps 440.1 504.2
    clock_slow_sram_latency_ps 440.6 464.7
    clock_slow_block_pin_ps u_slice0/clk 227.6
    clock_slow_block_pin_ps u_slice1/clk 225.1
    func_setup_worst_slack_ps -103.8
    func_hold_worst_slack_ps 9.3

The tree builder reads the slices' internal clock latency (219 to 262 ps at
SS) from their views and brings the slice clock pins in at about 226 ps, so
the slice registers see 445 to 488 ps and the top's registers 440 to 504 ps.
A first try on the placed slice views had failed: their clock pin carried the
4.4 pF of all slice registers, and the top's tree grew 103 levels deep with
3.6 ns of latency. Views written after the slice's tree have a 7 fF clock pin.

The global route had no overflow left (the tightest gcell at 121% of what the
detailed router fills with ease, near x = 252, y = 146, in the crossbars).
Then ``repair_design`` on the global routes found no broken limit, yet buffered
12,611 nets into and over the slices for crosstalk and resized 10,675 cells::

    [INFO RSZ-9972] Found 10708 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 13480 buffers in 12611 nets.

Setup in the flow's view went from -256 to -733 ps. Setup repair took 11,387
buffers out again and resized 43,796 cells, but the band east of the reverse
index was left crowded. The detailed route began with 161,231 violations, fell
to 339 after six iterations and then stayed between 223 and 233, almost all
M2 spacing at pin access in the crossbars and core ports (x = 260 to 400 um).

=======================================  ==========  ==========
Figure                                   Placement   Global route
=======================================  ==========  ==========
Buffers added by the repair of limits    n/a         13,480
Worst setup slack, flow view (ps)        -145.5      -282.0
Router violations                        n/a         230 (stopped)
=======================================  ==========  ==========

The repair of limits on the global routes now runs only where a limit is
broken. The flow also leaves the setup of ``scan_en`` and ``test_mode`` at the
functional clock out of its view from the routing stage on: 7,064 endpoints
behind them missed by up to 282 ps and took most of the repair, although
function mode holds them at 0 and shift mode runs at 10 ns. Their hold is
still repaired. That run is top_route_02.
