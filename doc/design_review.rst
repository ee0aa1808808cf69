Design review
=============

The plan was reviewed before any design work, by reviewers who had only the
specification's requirements and the plan. They worked concrete cases through
it and reported the faults below, each with a failing case. DR-1 to DR-15 came
from the first review and DR-16 to DR-19 from a second one. The plan was
changed as listed, and ``doc/plan.rst`` holds the result.

The test names are the testbench's runs (``test=workload``, ``test=latency``,
``test=hashed``, ``test=races``, ``test=resets``, ``test=registers``), the two
protocol models, and layout runs.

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
     - A 16-entry answer queue per sub-bank at the top, with 16 credits per sub-bank, and a response buffer per core with a slot reserved when the request is taken.
     - test=workload, test=latency with ``rsp_ready`` throttled while hits and fills answer one core
   * - DR-2
     - serious
     - Both sub-banks of a slice hit different 2 MB pages in every cycle, and the single-port 32x46 macro serves one of them.
     - Sub-bank 0 reads the macro and sub-bank 1 a flop copy of the 2 MB data, written together with the macro.
     - test=workload with 2 MB hits in both sub-banks of one slice
   * - DR-3
     - serious
     - A miss walks the old page table entry, an invalidation finds nothing and is acknowledged, and the fill then caches the old translation.
     - Every invalidation marks the matching miss entries, whose fill is not cached and answers RETRY.
     - test=races (miss, invalidation, fill at each offset), model/stlb_messages.m
   * - DR-4
     - serious
     - An enclave fill taken one cycle before a block of that page writes its entry after the block has read the reverse set, and the copy survives the acknowledge.
     - The block checks the in-flight fill table, stops unsent fills from caching and invalidates sent ones at their reported location before its acknowledge. Fills and invalidations share one ordered channel per slice.
     - model/stlb_messages.m, model/stlb_pipeline.m, test=races (block against fill at each offset)
   * - DR-5
     - serious
     - A lookup that read an entry before its invalidation answers after the acknowledge, or waits behind ``rsp_ready`` with the old translation.
     - Lookups in the slice that read the entry before the write answer RETRY, and the acknowledge waits until older answers have been taken (see DR-17).
     - testbench assertion in every run, test=races (lookup against invalidation at each offset)
   * - DR-6
     - minor
     - A one-cycle ``clk`` event is missed by ``axi_clk``, and an ``axi_clk`` strobe is seen at two ``clk`` edges.
     - Events are held until the next ``axi_clk`` edge, and strobes are taken once, in the cycle that the phase marks.
     - test=registers at both phases, counters checked exactly
   * - DR-7
     - minor
     - Two 4 KB misses in one 2 MB page make two walks and two entries, and a multiple match returns a wrong page.
     - A fill never writes a second copy of a page, in a set or in the 2 MB array.
     - test=races (two misses in one 2 MB page, two misses of one 4 KB page around a fill)
   * - DR-8
     - minor
     - Hashed traffic through the input-queued crossbars saturates near 4.9 lookups per cycle, far from the throughput goal.
     - None to the design. The goal names its traffic (each core to its own sub-bank), and hashed traffic is recorded without a goal.
     - test=hashed
   * - DR-9
     - serious
     - With ``axi_clk`` stopped during ``rst_n`` no AXI register is reset, and the master completes a handshake that the reset then drops.
     - The divider's gate is held open in ``rst_n``, so the AXI domain resets on ``clk`` edges, and every handshake output is low in reset.
     - test=resets (each reset alone, together, mid-traffic, at minimum length, random start, each cycle of a crossing), four-state simulation
   * - DR-10
     - serious
     - A correctable tag error was answered after a replay at edge 11, outside the 10-cycle bound.
     - Every tag word is corrected in line. Hits answer at edge 9, page invalidations are acknowledged at edge 11.
     - test=latency with injected correctable errors, placed timing of the first slice floorplan
   * - DR-11
     - serious
     - ``rst_n`` resets flops only, so old tags still hit after a reset, and the SRAM model returns X at power-up.
     - After ``rst_n`` a 256-cycle sweep writes every tag and reverse word invalid, and the ports stay not ready until it ends.
     - test=resets (earlier pages miss after a reset), four-state simulation
   * - DR-12
     - serious
     - With core pins over the middle of the north and south edges, some 776 wires cross the band at the end of the reverse-index row, where only M6 passes.
     - Core pins and crossbars sit east of the row, and the specification counts the tracks at each cut (see DR-19).
     - first top floorplan, global-route congestion map
   * - DR-13
     - serious
     - The locked cell ceilings let a slice of up to 186,000 cells pass, above the roughly 110,000 that sign-off handles on one machine.
     - None to the limits, which are twice each estimate because synthesis settings alone move the count by half. The first synthesis is counted and the sub-bank count set before any layout.
     - first synthesis cell count of each level
   * - DR-14
     - minor
     - M2 rails and M6 straps are both horizontal, so slice rows away from the macros had no path to the block pins.
     - M5 straps over the whole slice.
     - first slice floorplan, power grid check
   * - DR-15
     - minor
     - A goal of 7.6 lookups per cycle passes at 0.95 lookups per sub-bank per cycle.
     - The goal is 7.95, over a steady window of at least 2,000 cycles.
     - test=workload
   * - DR-16
     - serious
     - A lookup corrects a one-bit error in enclave page P and queues the write-back. A block of P clears the way and is acknowledged, and the write-back then makes P valid again where no block can find it. If a fill of page Q took the way in between, P's tag is paired with Q's physical page.
     - The write-back is dropped when a fill, invalidation or sweep has written that set and way since the read, or writes it in the same cycle.
     - model/stlb_pipeline.m, test=races (corrected hit, then block, then idle cycle, and with a fill between)
   * - DR-17
     - serious
     - An address invalidation writes at edge 8 and acknowledges at edge 11. A lookup read at edge 7 answers at edge 13 with the old entry, and one held by ``rsp_ready`` stays in the core port without limit. Waiting for it blindly breaks the 12-cycle bound, and a core that takes answers only after its shootdown hangs.
     - Lookups still in the slice that read the entry before the write answer RETRY. The acknowledge waits until answers that left the slice before the write have been taken. Cores must take answers without waiting for a shootdown acknowledge.
     - model/stlb_pipeline.m, testbench assertion, test=races (lookup against invalidation and block at each offset, with ``rsp_ready`` held low)
   * - DR-18
     - serious
     - While ``rst_n`` is low the gate runs ``axi_clk`` at 0.900 ns. If ``axi_clk_phase`` followed the gate, the outside AXI master would be clocked at twice its timed rate, and forcing the toggle could put two marks in adjacent cycles when reset begins.
     - ``axi_clk_phase`` is held low while ``rst_n`` is low, independently of the gate, and marks are at least two cycles apart, also as reset starts and ends.
     - test=resets (phase checked in every cycle around each reset edge, AXI master on the phase)
   * - DR-19
     - serious
     - With a 50 um band, the cut at the east end of the reverse-index row carries about 1,040 wires on M6 alone, which needs 83 um and pushes the die to 1.13:1.
     - One maintenance command bus shared by the four slices. The recount gives 952 wires and an 82.08 um band, and the slices become 202.176 by 124.2 um, so the die is 419.064 by 334.8 um (1.25:1).
     - first top floorplan, global-route congestion map at the row's east end

Four more faults turned up when the sizes and stations of the specification
were derived. They are fixed in ``doc/plan.rst`` and wait for the same
independent review.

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
     - The slot is reserved when the request leaves the core port for the crossbar (edge 1), behind a two-request queue, so the loop is 10 cycles and 10 slots suffice.
     - test=workload
   * - DR-21
     - serious
     - Invalidating a forward location only when its stored ppn matches needs a read, and the block's ten stations have none, so the block could not be acknowledged at edge 9.
     - The location is written invalid without a read. A stale location costs another page a miss and never leaves a copy of the blocked page.
     - test=latency (block at edge 9), model/stlb_messages.m (stale location)
   * - DR-22
     - serious
     - An address invalidation marked only miss entries of its own ASID. A global page changed under a miss of another ASID is then cached from the old entry after the acknowledge.
     - A page invalidation marks every miss entry with the same ``vpn[35:9]``, of any ASID.
     - test=races (global page, miss of another ASID, invalidation, fill), model/stlb_messages.m
   * - DR-23
     - minor
     - A page invalidation reads the memories, and a location invalidation writes them, one cycle after the command enters the slice. A lookup that entered at the same edge reads in that cycle too, and ``lookup_ready`` is a register, so it can not be lowered in time from the command alone.
     - The lookup waits one cycle in the slice input register, and ``lookup_ready`` is registered from ``maint_valid`` so that no further lookup enters in that cycle.
     - model/stlb_pipeline.m, test=races (lookup entering the slice at the same edge as each bounded command)
