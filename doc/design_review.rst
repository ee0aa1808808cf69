Design review
=============

The plan was reviewed before any design work, from the specification's
requirements and the plan alone. Each fault below came with a failing case.
DR-1 to DR-15 came from the first review and DR-16 to DR-19 from a second one.
The plan was changed as listed, and the *Naas-STLB design specification* holds
the result.

The last column names what checks each fix now: the testbench runs
(``test=workload``, ``test=latency``, ``test=hashed``, ``test=race_invalidate``,
``test=race_block``, ``test=race_merge``, ``test=resets``, ``test=registers``,
and ``test=random`` with seeds 1 and 2), the two protocol models
(``model/stlb_messages.m`` and ``model/stlb_pipeline.m``), and the layout runs
by their records in ``runs/``. The model cases P1 to P11 are those of *Fill,
invalidation and block protocol*, section Counterexamples and tests.
All ten testbench runs pass on the RTL of 22:33 UTC, which holds the
timing round's reset, scan and core input registers.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 8 40 34 24

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - Two sub-banks answer one core in the same cycle and one answer is lost, since the slices never stall. A single response register per core would also cap a core at 0.9 lookups per cycle.
     - A 16-entry answer queue per sub-bank at the top, with 16 credits per sub-bank, and a 10-slot response buffer per core with a slot reserved when the request leaves the core port for the crossbar.
     - test=race_merge (both sub-banks of a slice answer one core, ``rsp_ready`` throttled), test=workload, test=random
   * - DR-2
     - serious
     - Both sub-banks of a slice hit different 2 MB pages in every cycle, and the single-port 32x46 macro serves one of them.
     - Sub-bank 0 reads the macro and sub-bank 1 a flop copy of the 2 MB data, written together with the macro.
     - test=workload (both sub-banks of each slice hit 2 MB pages, one of them shared)
   * - DR-3
     - serious
     - A miss walks the old page table entry, an invalidation finds nothing and is acknowledged, and the fill then caches the old translation.
     - Every page invalidation and sweep marks the matching miss entries, whose fill is not cached and answers RETRY.
     - test=race_invalidate (miss, invalidation and fill at every offset), model/stlb_messages.m (case P1)
   * - DR-4
     - serious
     - An enclave fill taken one cycle before a block of that page writes its entry after the block has read the reverse set, and the copy survives the acknowledge.
     - Every enclave fill holds an entry of the in-flight fill table until its slice has acknowledged it and its reverse insert and any reverse victim are done. A block waits until the table holds no fill or victim of its page, then reads the reverse set, and fills of a remembered page are sent uncached. Fills and invalidations share one ordered channel per slice.
     - test=race_block (block at every offset of an enclave fill), model/stlb_messages.m (cases P3, P4 and P10)
   * - DR-5
     - serious
     - A lookup that read an entry before its invalidation answers after the acknowledge, or waits behind ``rsp_ready`` with the old translation.
     - Lookups in the slice that read the entry before the write answer RETRY, and the acknowledge waits until older answers have been taken (see DR-17).
     - the testbench's answer check in every run, test=race_invalidate (lookup against invalidation at every offset, answers held), model/stlb_pipeline.m (cases P7 and P8)
   * - DR-6
     - minor
     - A one-cycle ``clk`` event is missed by ``axi_clk``, and an ``axi_clk`` strobe is seen at two ``clk`` edges.
     - Events are held until the next ``axi_clk`` edge, and strobes are taken once, in the cycle that the phase marks.
     - test=registers (walks, shootdowns and corrections counted exactly at both phases), test=resets (``s_axi_aresetn`` at each cycle of a crossing)
   * - DR-7
     - minor
     - Two 4 KB misses in one 2 MB page make two walks and two entries, and a multiple match returns a wrong page.
     - A fill writes nothing when an entry already matches its waiting request, in a set or in the 2 MB array.
     - test=race_merge (two misses in one 2 MB page at every offset, two misses of one 4 KB page around its fill), model/stlb_messages.m
   * - DR-8
     - minor
     - Hashed traffic through the input-queued crossbars saturates near 4.9 lookups per cycle, far from the throughput goal.
     - None to the design. The goal names its traffic (each core to its own sub-bank), and hashed traffic is recorded without a goal.
     - test=hashed (4.53 lookups per cycle)
   * - DR-9
     - serious
     - With ``axi_clk`` stopped during ``rst_n`` no AXI register is reset, and the master completes a handshake that the reset then drops.
     - The divider's gate is held open while the registered ``rst_n`` is low, so the AXI domain resets on ``clk`` edges, and every handshake output is low in reset.
     - test=resets (each reset alone and both together in mid-traffic, both at their minimum length, each cycle of a crossing)
   * - DR-10
     - serious
     - A correctable tag error was answered after a replay at edge 11, outside the 10-cycle bound.
     - Every tag word is corrected in line. Hits answer at edge 10. A page invalidation is acknowledged after edge 9, or after edge 12 when answers still wait at the top.
     - test=latency (corrected words in both halves of the tag word), slice_place_01 to slice_place_07 (the slice meets timing at placement, +14.5 ps in slice_place_07)
   * - DR-11
     - serious
     - ``rst_n`` resets flops only, so old tags still hit after a reset, and the SRAM model returns X at power-up.
     - After ``rst_n`` a 256-cycle sweep writes every tag and reverse word invalid, and the ports stay not ready until it ends.
     - test=resets (pages cached before a reset miss after it)
   * - DR-12
     - serious
     - With core pins over the middle of the north and south edges, some 776 wires cross the band at the end of the reverse-index row, where only M6 passes.
     - Core pins and crossbars sit east of the row, and the specification counts the tracks at each cut (see DR-19).
     - top_place_01 to top_place_06 (wires at each cut from the global route, no congested routing cell in top_place_05 and top_place_06)
   * - DR-13
     - serious
     - The locked cell ceilings let a slice of up to 186,000 cells pass, above the roughly 110,000 that sign-off handles on one machine.
     - None to the limits, which are twice each estimate because synthesis settings alone move the count by half. The synthesized count of each level is checked before its layout.
     - slice_place_02 and slice_place_05 (44,271 and 45,075 slice cells, 50,959 placed in slice_place_07), top_place_01 and top_place_06 (43,223 and 42,775 top cells)
   * - DR-14
     - minor
     - M2 rails and M6 straps are both horizontal, so slice rows away from the macros had no path to the block pins.
     - M5 straps over the whole slice.
     - slice_place_06 (static drop of the placed slice, every standard cell within 0.5%)
   * - DR-15
     - minor
     - A goal of 7.6 lookups per cycle passes at 0.95 lookups per sub-bank per cycle.
     - The goal is 7.95, over a steady window of at least 2,000 cycles.
     - test=workload (8.00 lookups per cycle)
   * - DR-16
     - serious
     - A lookup corrects a one-bit error in enclave page P and queues the write-back. A block of P clears the way and is acknowledged, and the write-back then makes P valid again where no block can find it. If a fill of page Q took the way in between, P's tag is paired with Q's physical page.
     - The write-back is dropped when a fill, invalidation or sweep has written that set and way since the read, or writes it in the same cycle. When the test ran, ``test=race_block`` failed at edge 2625: the block's location write came in the cycle in which the corrected lookup was in its compare stage, which neither kill check saw, and the page hit again after the acknowledge. The sub-bank now checks that stage against the location write too, so the hit answers RETRY and its word is not written back, and the test passes.
     - test=race_block (corrected hit, then block, then an idle cycle, and with an invalidation and a fill between), model/stlb_pipeline.m (case P6)
   * - DR-17
     - serious
     - An address invalidation writes at edge 8 and acknowledges at edge 11. A lookup read at edge 7 answers at edge 13 with the old entry, and one held by ``rsp_ready`` stays in the core port without limit. Waiting for it blindly breaks the 12-cycle bound, and a core that takes answers only after its shootdown hangs.
     - Handled. Lookups still in the slice that read the entry before the write answer RETRY. The acknowledge waits until the answers waiting at the top when the slices acknowledged have been taken. Cores must take answers without waiting for a shootdown acknowledge.
     - test=race_invalidate (lookup against invalidation at every offset, answers held), test=race_block, model/stlb_pipeline.m (cases P7, P8 and P11)
   * - DR-18
     - serious
     - While ``rst_n`` is low the gate runs ``axi_clk`` at 0.900 ns. If ``axi_clk_phase`` followed the gate, the outside AXI master would be clocked at twice its timed rate, and forcing the toggle could put two marks in adjacent cycles when reset begins.
     - Handled. ``axi_clk_phase`` is held low while ``rst_n`` is low by its own copy of the reset register, independently of the gate, and marks are at least two cycles apart, also as reset starts and ends. When the test first ran, the testbench expected the first mark after ``rst_n`` one edge later than the specification then gave. The registered reset moved the mark to that edge (high after ``r + 1``), the specification now gives it, and test=resets passes.
     - test=resets (phase checked in every cycle around each reset edge, AXI master on the phase)
   * - DR-19
     - serious
     - With a 50 um band, the cut at the east end of the reverse-index row carries about 1,040 wires on M6 alone, which needs 83 um and pushes the die to 1.13:1.
     - Handled by one maintenance payload bus shared by the four slices and a band of 82.08 um, with slices of 202.176 by 124.2 um in a die of 419.064 by 334.8 um (1.252:1). The plan counted 952 wires at that cut, all on M6. The placed top has 1,694 there, 479 on M2, 502 on M4 and 713 on M6, with no congested routing cell. The plan's count was low because it took only the port-to-port groups, while the local nets of the cells in the strips beside the row also cross the cut, and it put every wire on M6, while the router also uses M2 and M4 in the strips.
     - top_place_06 (band cuts and congestion of the global route), top_place_01 to top_place_05

Four more faults turned up when the sizes and stations of the specification
were derived. They are fixed in the *Naas-STLB design specification* and have
not had an independent review.

.. list-table:: Found while deriving the specification
   :header-rows: 1
   :widths: 6 8 40 34 24

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-20
     - serious
     - With a response slot reserved when the request is accepted (edge 0), freed when the answer is taken (edge 10) and reusable only at edge 11, the 10 slots of a core carry 10/11 lookups per cycle, and the whole block 7.27, below the goal of 7.95.
     - The slot is reserved when the request leaves the core port for the crossbar, behind the port's request queue, so the loop is 10 cycles and 10 slots suffice.
     - test=workload (8.00 lookups per cycle)
   * - DR-21
     - serious
     - Invalidating a forward location only when its stored ppn matches needs a read, and the block's ten stations have none, so the block could not be acknowledged at edge 9.
     - The location is written invalid without a read. A stale reverse location can invalidate another page's entry once, and a stale reverse entry can stay, but no copy of a blocked page survives (see *Fill, invalidation and block protocol*, section Stale reverse entries).
     - test=latency (block acknowledged after edge 8), test=race_block, model/stlb_messages.m (case P5, stale location)
   * - DR-22
     - serious
     - An address invalidation marked only miss entries of its own ASID. A global page changed under a miss of another ASID is then cached from the old entry after the acknowledge.
     - A page invalidation marks every miss entry with the same ``vpn[35:9]``, of any ASID.
     - test=random (global pages looked up from three ASIDs, with page invalidations), model/stlb_messages.m (case P2)
   * - DR-23
     - minor
     - A page invalidation reads the memories, and a location invalidation writes them, one cycle after the command enters the slice. A lookup that entered at the same edge reads in that cycle too, and ``lookup_ready`` is a register, so it can not be lowered in time from the command alone.
     - ``lookup_ready`` is registered from ``maint_valid``, so it is low in the cycle after every command arrives. A location invalidation writes in the cycle after it enters, and the lookup that entered at the same edge waits one cycle in the slice input register. A page invalidation reads two edges after it enters, so that lookup goes on at its normal stations and answers RETRY if it hit the written entry.
     - model/stlb_pipeline.m (location write with a lookup held at the same edge), test=race_invalidate, test=race_block (lookups at every offset against each bounded command)
