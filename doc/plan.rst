Naas-STLB design specification
==============================

Naas-STLB is the shared last-level TLB of one eight-core cluster. It translates
48-bit virtual addresses to 40-bit physical addresses for 4 KB and 2 MB pages,
raises the answer to an uncontended hit 9 cycles after it accepts the request,
and keeps enclave translations exact through a reverse index by physical page. It is built in ASAP7 at 0.900 ns
(1.11 GHz) as a top level, ``stlb_top``, and four placed copies of one hardened
partition, ``stlb_slice``. Every width and encoding named here is defined in
``rtl/stlb_pkg.sv``. What is seen at the ports and registers, with the exact
rules a testbench checks, is in ``doc/interface.rst``.

A lookup enters at one of eight core ports, crosses the request crossbar to one
of eight sub-banks (two in each slice), and its answer comes back through the
response crossbar. Misses leave for the page-table walker, and fills and
invalidations reach the slices from one unit at the top, the fill and
invalidation sequencer, which also owns the reverse index and the shootdown
port.

Translation
-----------

Addresses and hashing
~~~~~~~~~~~~~~~~~~~~~

The virtual page number is ``vpn = VA[47:12]`` (36 bits) and the physical page
number ``ppn = PA[39:12]`` (28 bits). A lookup is sent to one sub-bank, chosen by
a 3-bit XOR fold of the whole vpn::

   h = vpn[2:0] ^ vpn[5:3] ^ vpn[8:6] ^ ... ^ vpn[35:33]
   slice = h[1:0]    sub-bank = h[2]    bank = {slice, sub-bank}

Inside the sub-bank a 4 KB entry lives in set ``vpn[7:0]`` with tag
``vpn[35:8]`` (28 bits). For example vpn 0x0_0000_1234 folds to
``4 ^ 6 ^ 0 ^ 1 ^ 1 = 2`` (the higher groups are 0), so it goes to slice 2,
sub-bank 0, set 0x34, with tag 0x0000012.

Because the fold uses ``vpn[8:0]``, the 512 4 KB pages of one 2 MB page spread
over every sub-bank. A 2 MB translation is therefore cached in the large-page
array of the slice that the missing lookup was sent to, and one 2 MB page can
have a copy in each of the four slices. Within a slice both sub-banks share the
array.

Enclave pages are always 4 KB. A walker fill that reports a 2 MB enclave page is
treated as a faulting fill.

Entry formats
~~~~~~~~~~~~~

Each sub-bank has four ways. Way ``w`` keeps its tag words in one
``fakeram_256x64`` and its data words in one ``fakeram7_256x34``, both indexed
by the set.

.. table:: Tag word (64 bits, one per set and way)

   ========  =============  =================================================
   Bits      Field          Meaning
   ========  =============  =================================================
   63        check[6]       overall parity of bits 62 to 0 (even)
   62:57     check[5:0]     Hamming check bits ``c5..c0``
   56:55     reserved       written 0
   54        valid          entry valid
   53:26     tag            ``vpn[35:8]``
   25:10     asid           address-space ID of the request that missed
   9:2       eid            enclave ID of the request that missed (0: none)
   1         global_page    matches every ASID
   0         enclave        enclave page
   ========  =============  =================================================

The check bits form an extended Hamming (64,57) code. The 57 payload bits
(``word[56:0]``) are numbered into code positions 1 to 63 skipping the powers of
two, in increasing order, so payload bit 0 sits at position 3, bit 1 at 5, bit 2
at 6, bit 3 at 7, bit 4 at 9, and so on up to bit 56 at 63. Check bit ``c_i``,
stored in word bit ``57 + i``, is the XOR of the payload bits whose position has
bit ``i`` set, and ``check[6]``
makes the XOR of all 64 bits zero. On a read the syndrome is the recomputed
``c`` XOR the stored ``c``, and ``q`` is the XOR of all 64 stored bits:

* ``q = 0`` and syndrome 0: clean word.
* ``q = 1``: one bit flipped, at the position named by the syndrome (syndrome 0
  names ``check[6]``). The word is corrected.
* ``q = 0`` and syndrome not 0: two bits flipped. The word is uncorrectable.

An all-zero word is a clean invalid entry, which is what the reset sweep writes.

.. table:: Data word (34 bits, one per set and way)

   ========  =========  ======================================================
   Bits      Field      Meaning
   ========  =========  ======================================================
   33        parity     XOR of bits 32 to 0 (even parity over the word)
   32:28     perm       ``{dirty, user, execute, write, read}``
   27:0      ppn        physical page
   ========  =========  ======================================================

The large-page array of a slice holds 32 entries. The match fields sit in flops
(valid, ``vpn[35:9]``, asid, eid, global_page), and the data in one
``fakeram_32x46`` word: ``perm`` in bits 23:19 and ``ppn[27:9]`` in bits 18:0,
with bits 45:24 written 0. Sub-bank 1 reads a flop copy of those 24 bits, which
every large-page fill writes in the same cycle as the macro. The large-page
array has no check bits and can not be the target of error injection.

.. table:: Reverse-index word (34 bits, 16 ways of 256 sets)

   ========  =========  ======================================================
   Bits      Field      Meaning
   ========  =========  ======================================================
   33        valid      entry valid
   32:13     tag        ``ppn[27:8]``
   12:11     slice      forward location: slice
   10        subbank    forward location: sub-bank
   9:2       set        forward location: set
   1:0       way        forward location: way
   ========  =========  ======================================================

The reverse set is ``ppn[7:0]``. Every valid enclave entry in a sub-bank has
exactly one reverse entry that names its location, and a reverse entry without
a forward entry is allowed (it is stale, and costs at most one needless
invalidation later).

Match rule and checks
~~~~~~~~~~~~~~~~~~~~~

A lookup probes its set and its slice's large-page array in the same cycle. An
entry matches when it is valid, its tag equals the request's (``vpn[35:8]`` for
4 KB, ``vpn[35:9]`` for 2 MB), its ASID equals the request's or it is global,
and its eid equals the request's. If several 4 KB ways match, the lowest way is
used, and a 4 KB match is used before a 2 MB match. A fill never writes a
second copy of a page, so more than one match only happens after software maps
the same page twice without a shootdown.

On a match the permission and enclave checks decide the status:

* FAULT when any requested access bit (``access[2:0] = {execute, write,
  read}``) is not set in ``perm[2:0]``, when the request has ``user`` set and
  ``perm[3]`` (user) is clear, or when the entry is an enclave page and the
  request's eid is 0.
* HIT otherwise. ``perm[4]`` (dirty) is only reported.

The answer carries the status HIT (0), FAULT (1), RETRY (2) or ERROR (3).
ERROR means an uncorrectable tag word in the indexed set or a parity error in
the matching way's data word. RETRY means the answer can not be given now and
the core should ask again. Only HIT carries a physical page and permissions.
For a 2 MB hit the answer's ppn is ``{ppn[27:9], vpn[8:0]}``.

Replacement
~~~~~~~~~~~

A 4 KB fill takes the lowest invalid way of its set. When all four are valid it
takes the way named by a tree pseudo-LRU of three bits per set, ``{b2, b1,
b0}``. The bits have no reset, because the fills that take a set's four invalid
ways write all three before the first victim is chosen. The victim is way ``b1`` when ``b0 = 0`` and way
``2 + b2`` when ``b0 = 1``. Every lookup answered HIT or FAULT from a 4 KB entry
and every 4 KB fill that writes a way updates the bits: an access to way 0 or 1
sets ``b0 = 1`` and ``b1 = (way == 0)``, an access to way 2 or 3 sets
``b0 = 0`` and ``b2 = (way == 2)``.

A 2 MB fill takes the lowest invalid entry of the array, or else the entry named
by a 5-bit pointer that starts at 0 after reset and steps by one after each
replacement of a valid entry. A reverse insert takes the lowest invalid way of
its set, or else the way named by a 4-bit pointer shared by all sets, which
starts at 0 and steps after each reverse eviction.

Lookup pipeline
---------------

Edges are counted from the clock edge at which the core port accepts the request
(edge 0). An uncontended hit raises ``rsp_valid`` after edge 9, so the core can
take it at edge 10, within the specification's 10 cycles.

.. table:: Stations of a hit

   ====  ================================================  ==================
   Edge  Station                                           Place
   ====  ================================================  ==================
   0     core input register                               top, core port
   1     request crossbar register                         top, band
   2     slice input register                              slice, pin edge
   3     SRAM address taken by the macros, CAM compare     slice
   4     raw tag and data words, syndromes                 slice
   5     corrected tag words, tag compare, 2 MB data       slice
   6     way select, permission and enclave checks         slice
   7     slice output register                             slice, pin edge
   8     response queue and crossbar register              top, band
   9     core response buffer, ``rsp_valid`` high          top, core port
   ====  ================================================  ==================

Every tag word is corrected in line, before the compare, so a correctable error
costs no cycle. The corrected word is put in a one-word write-back buffer of
the sub-bank and written in the next cycle in which the sub-bank's SRAM port is
idle. A second correction while the buffer is full is answered normally but not
written back. The write-back is dropped when a fill, invalidation or sweep has
written that set and way since the lookup read it, or writes it in the same
cycle, because the buffered word would otherwise bring back an entry that was
removed, or pair an old tag with a new physical page.

Flow control
~~~~~~~~~~~~

Neither the slice pipeline nor the response path stalls, so room is reserved
before a lookup is accepted:

* A core port sends a request to the crossbar only when its response buffer
  has a free slot, and the slot stays reserved until the core takes the
  answer. The slot is taken when the request leaves the core port (edge 1),
  not when it is accepted (edge 0). It is freed when the core takes a hit's
  answer at edge 10 and can be taken again at edge 11, a loop of 10 cycles, so
  the buffer's 10 slots carry one lookup per cycle. Reserving at acceptance
  would make the loop 11 cycles, and a core would reach only 10/11 lookups per
  cycle (7.27 for the block), below the goal of 7.95.
* The request crossbar sends sub-bank ``b`` a lookup only with one of 16
  credits. A credit is taken when the lookup is sent and returned when its
  answer leaves the top's response queue ``b``. An uncontended credit comes back
  after 9 cycles, so 16 credits keep a sub-bank busy every cycle, and the
  16-entry response queue can always take what the slice sends.
* Each sub-bank's miss queue has 16 entries, as many as the credits, so a miss
  always finds a free entry.

Each core port queues two requests, so its registered ``req_ready`` can stay
high while the crossbar takes one request per cycle, and a request that waits
for a slot or a grant holds the port's queue, not the core.

Misses, merging and fills
~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup that matches nothing takes an entry of its sub-bank's miss queue. If
an unmarked entry already waits for the same ``(vpn, asid, eid)``, the new entry
is linked to it and no walk is sent. Otherwise the entry sends a walk request.
The slice sends one walk request at a time, round-robin between its sub-banks,
and the top adds the slice number and passes requests to the walker round-robin
among the slices.

The walker answers each walk with exactly one fill, in any order. The sequencer
turns the fill into a fill command for its slice. The slice answers the named
entry and every entry linked to it, applying the checks of each waiting request
to the filled translation. It writes the page (4 KB into its set, 2 MB into the
array) only when all of these hold: the command allows caching, the entry was
not marked by an invalidation since it was allocated, the fill is not a fault,
and no copy of that page is there already. A fill that may not be cached
answers RETRY, and a faulting fill answers FAULT.

Answers to fills share each sub-bank's response port with the pipeline. The
slice takes that port, and the SRAM port for the fill's write, by holding
``lookup_ready`` low for the cycles it needs.

Maintenance
-----------

Every change to a slice's entries, apart from the write-back of a corrected
word, reaches it as a command on its maintenance channel, in the order the sequencer sends them: fills, page
invalidations, ASID, enclave and global sweeps, and invalidations at a forward
location. The slice reports back on one ordered report channel: for each
command, first any entries it removed or wrote, then one acknowledge.

A page invalidation reads the memories, and a location invalidation writes
them, in the cycle after the command enters the slice. A lookup that entered
the slice at the same edge would need them in that cycle too. It waits one
cycle in the slice input register instead, and ``lookup_ready`` is low for that
cycle. The slice can lower ``lookup_ready`` in time because it registers it from
``maint_valid``. Other commands use the memories only in cycles for which
``lookup_ready`` was already low.

Page invalidation
~~~~~~~~~~~~~~~~~

A page invalidation is broadcast to all four slices, because a 2 MB page can
have a copy in each. The slice that the vpn hashes to reads the set, corrects
and compares all four ways, and writes every matching way invalid in one cycle
(each way is its own macro). It also writes invalid any way whose tag word is
uncorrectable, since that way may have held the page. Every slice also clears
its matching large-page entries. The acknowledge leaves after edge 11 when nothing contends.

.. table:: Stations of a page invalidation

   ====  =====================================  ===============
   Edge  Station                                Place
   ====  =====================================  ===============
   0     shootdown input register               top, west end
   1     decode                                 sequencer
   2     per-slice command                      sequencer
   3     slice input                            slice
   4     set read                               slice
   5     raw words, syndromes                   slice
   6     corrected words                        slice
   7     compare                                slice
   8     entry write                            slice
   9     slice acknowledge                      slice
   10    collection of four acknowledges        sequencer
   11    ``sd_ack_valid`` high                  top, west end
   ====  =====================================  ===============

Block and remove
~~~~~~~~~~~~~~~~

A block or remove names a physical page. The sequencer reads one reverse set,
compares its 16 ways, removes the matching reverse entries and sends an
invalidation at the forward location of each copy. The slice writes that way
invalid without reading it first, because the reverse index names the location
exactly. The acknowledge leaves after edge 9 with at most one copy per slice.

.. table:: Stations of a block

   ====  =====================================  ===============
   Edge  Station                                Place
   ====  =====================================  ===============
   0     shootdown input register               top, west end
   1     decode                                 sequencer
   2     reverse-set read                       reverse index
   3     16-way compare                         reverse index
   4     per-slice command                      sequencer
   5     slice input                            slice
   6     entry write                            slice
   7     slice acknowledge                      slice
   8     collection                             sequencer
   9     ``sd_ack_valid`` high                  top, west end
   ====  =====================================  ===============

A write without a read can hit a way that already holds another page, when the
reverse index still names a location whose removal report is on its way. That
page is then lost from the TLB and its reverse entry becomes stale, which costs
a miss but never leaves a copy of a blocked page. A read before the write would
push the acknowledge to edge 11.

ASID, enclave and global sweeps read and rewrite all 256 sets of both
sub-banks and the whole large-page array in each slice, between lookups, with no
latency bound.

Reverse index
~~~~~~~~~~~~~

Only the sequencer writes the reverse index. A report that an enclave page was
written inserts its entry, and a report that an enclave entry was removed (by
eviction, any invalidation, or a sweep) removes the reverse entry with that tag
and location. When the reverse set is full, the sequencer first invalidates the
victim's forward copy and waits for that command's acknowledge, then writes the
new entry.

Races
-----

The message protocol between the sequencer, the slices and the reverse index is
closed by the rules below. Each rule is covered by one of the two protocol
models (``model/stlb_messages.m`` for the messages, ``model/stlb_pipeline.m``
for the slice pipeline cycle by cycle), and every counterexample they give
becomes a directed test in ``test=races``. An answer leaves the slice at the
edge that loads it into the slice output register.

#. Fill writes and invalidations reach a slice over one ordered channel, so an
   invalidation sent after a fill always sees the fill's entry.
#. A block compares its page with the in-flight fill table, which holds every
   fill from its acceptance at the walker port until the sequencer has its
   acknowledge. A fill that has not been sent to its slice is sent with caching
   forbidden. For a fill already sent, the sequencer waits for its report and
   invalidates the location it names, before the block is acknowledged.
#. A block is remembered until every walk that was outstanding when it was
   accepted has returned, and any fill of that page in the meantime is sent with
   caching forbidden. Up to four blocks are remembered, and a fifth waits at the
   shootdown port.
#. Every invalidation marks the matching miss-queue entries when it enters the
   slice: a page invalidation every entry with the same ``vpn[35:9]`` (any
   ASID, because the page may turn out to be global), an ASID or enclave sweep
   the entries of that ASID or eid, a global sweep all. A marked entry's fill is
   not cached and answers RETRY, and new lookups do not link to a marked entry.
#. A lookup whose answer would come from a 4 KB way or large-page entry that a
   fill, invalidation or sweep writes after the lookup read it, and before its
   answer leaves the slice, answers RETRY. Corrected-word write-backs do not
   count as writes here.
#. An acknowledge is held until every answer that left a slice before the
   invalidation's writes has been taken by its core. For the page invalidation
   these are answers that left by edge 7, and an uncontended core has taken
   them by edge 10, so the bound of 12 cycles holds.
#. A corrected-word write-back is dropped when its set and way was written
   since it was read, or is written in the same cycle.
#. Cores must take answers without waiting for a shootdown acknowledge. Rule 6
   would otherwise deadlock a core that holds ``rsp_ready`` low until its
   shootdown is acknowledged.

Rules 5 and 6 together close the gap between the write and the acknowledge. In
the page invalidation a lookup whose read reaches the macros at edge 5, 6 or 7
reads the old word and would leave the slice at edge 9, 10 or 11, after the
write. Rule 5 turns it into RETRY. No lookup reads at edge 4 or 8, which
belong to the invalidation, and a lookup read at edge 3 leaves at edge 7, so
rule 6 waits for it.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ===========  ===========================================  ========  ================================
   Clock        Source                                       Period    Domain
   ===========  ===========================================  ========  ================================
   ``clk``      port ``clk``                                 0.900 ns  everything else
   ``axi_clk``  clock gate in ``stlb_clock_divider``         1.800 ns  AXI4-Lite slave and registers
   ===========  ===========================================  ========  ================================

The divider is a toggle register and one clock gate. The gate passes every
second rising edge of ``clk``, so the two domains are synchronous and every
crossing is timed. A ``clk``-domain event is held in a flag until the next
``axi_clk`` edge takes it, and an ``axi_clk``-domain strobe is taken by ``clk``
logic once, in the cycle that ``axi_clk_phase`` marks.

``axi_clk_phase`` is a ``clk``-domain output register. It is 1 during each
``clk`` cycle that ends with an ``axi_clk`` rising edge, so the AXI master
outside can run on the same edges. It is held 0 while ``rst_n`` is low,
independently of the gate, and two marks are never less than two ``clk``
cycles apart, also when a reset starts or ends. While ``rst_n`` is low the gate
passes every ``clk`` edge, so the AXI domain takes its reset, but the master
outside sees no mark and is never clocked faster than 1.800 ns.

Resets
~~~~~~

Both resets are synchronous and active low. Their effect at the ports,
cycle by cycle, is in ``doc/interface.rst``.

``rst_n`` resets the whole block, both domains. Every register, in the top and
in the slices, takes its reset value at each edge that samples ``rst_n`` low,
so the reset net runs from the pin to every flop within one cycle. After
``rst_n`` rises, every sub-bank writes its 256 tag sets invalid and the
sequencer its 256 reverse sets, in 256 cycles, and the core, walker and
shootdown ports stay not ready until both sweeps end. Data words are not swept,
because a data word is only read behind a valid tag.

``s_axi_aresetn`` resets the AXI slave and the register file only. Lookups,
fills and shootdowns go on.

The minimum lengths follow from what each reset has to clear:

* ``rst_n``, 4 ``clk`` cycles. The divider's gate is forced open directly by
  ``rst_n``, so the AXI domain gets an edge, and its reset, at the same edge as
  the ``clk`` domain, and one cycle clears every register. A reset register at
  the port, or a force through a register, would each add one edge before the
  AXI domain sees the reset, so a layout fix of that kind needs up to two
  cycles. We specify 4 to keep a factor of two over that.
* ``s_axi_aresetn``, 2 ``axi_clk`` cycles. It is sampled on ``axi_clk`` edges and
  every register of the domain takes its reset at the first edge that samples it
  low, so one cycle is enough, also for a reset driven from a ``clk``-domain
  source that is one cycle off the phase (a low level covering two ``clk`` edges
  always covers one ``axi_clk`` edge). We specify 2 to keep a factor of two.

Modes
~~~~~

.. table:: Modes

   ===========  ===========  =============  ==================================
   Mode         ``scan_en``  ``test_mode``  Clocks
   ===========  ===========  =============  ==================================
   ``func``     0            0              ``clk`` 0.900 ns, ``axi_clk`` 1.800 ns
   ``shift``    1            1              ``clk`` 10.0 ns
   ``capture``  0            1              ``clk`` 10.0 ns
   ===========  ===========  =============  ==================================

In ``shift`` and ``capture`` the divider's gate is held open and every register
runs on ``clk``. Each slice has 8 scan chains and the top 8. Top ports
``scan_in[39:0]`` and ``scan_out[39:0]`` carry slice ``k`` on bits ``8k`` to
``8k+7`` and the top on bits 32 to 39. The chains are stitched in layout, so the
RTL ties ``scan_out`` to 0. Every register bank with an enable has a clock gate.

Hierarchy
---------

.. table:: Units

   =====  =============================  =============================================================
   Level  Instance                       Contents
   =====  =============================  =============================================================
   top    ``u_core_port0..7``            two-request queue, 10-entry response buffer
   top    ``u_request_xbar``             8 cores to 8 sub-banks, round-robin per sub-bank, credits
   top    ``u_response_xbar``            16-entry queue per sub-bank, round-robin per core
   top    ``u_sequencer``                walker arbiter, fill routing, shootdowns, fill table, blocks
   top    ``u_reverse_index``            ``g_way[0..15].u_ram`` (``stlb_sram_256x34``)
   top    ``u_registers``                AXI4-Lite slave and register file on ``axi_clk``
   top    ``u_clock_divider``            toggle register and clock gate
   top    ``u_slice0..3``                ``stlb_slice``
   slice  ``g_subbank[b].u_subbank``     4 ways of ``u_tag_ram`` and ``u_data_ram``, SEC-DED, pipeline
   slice  ``g_subbank[b].u_miss_queue``  16 entries
   slice  ``u_large_page_array``         32-entry CAM, ``u_large_ram`` and the flop copy
   slice  ``u_maintenance``              command FIFO, fills, invalidations, reports, walk merge
   =====  =============================  =============================================================

The slice boundary has four interfaces, all on ``clk``, each registered on both
sides:

* Lookups, one valid/ready pair per sub-bank. ``lookup_ready`` comes from a
  slice register.
* Answers, one valid per sub-bank with no ready. The top guarantees room by
  its 16 credits per sub-bank.
* Walk requests, valid/ready, one per slice.
* Maintenance: one 64-bit command bus shared by all four slices, with one valid
  per slice. A slice always takes a command into its 4-entry FIFO, and the
  sequencer keeps at most 4 commands per slice without their acknowledge. The
  reports come back in order on a valid/ready channel.

The error-injection mask is one 64-bit bus from the registers to all four
slices. The slice also sends its correction and error events and its
``init_done``.

Floorplan
---------

The floorplan follows the data flow. Its numbers are derived, as estimates, in
the next section. Two slices sit north and two south of a
horizontal band that holds the top, each slice with its pin edge facing the
band. Sub-bank 0 is at each slice's outer end and sub-bank 1 at the inner end,
next to the centre channel. Lookup and answer pins sit at the inner end of the
pin edge, near the crossbars, and the maintenance, walk and report pins at the
outer end.

.. table:: Slice instances (origin at the lower-left of the placed outline, um)

   ============  ===============  ===========  ==================  =================
   Instance      Position         Orientation  Origin (x, y)       Clock pin (x, y)
   ============  ===============  ===========  ==================  =================
   ``u_slice0``  north-west       R0           (2.160, 208.440)    (103.248, 208.440)
   ``u_slice1``  north-east       MY           (214.728, 208.440)  (315.816, 208.440)
   ``u_slice2``  south-west       MX           (2.160, 2.160)      (103.248, 126.360)
   ``u_slice3``  south-east       R180         (214.728, 2.160)    (315.816, 126.360)
   ============  ===============  ===========  ==================  =================

The die is 419.064 by 334.800 um (1.252:1). The band runs from y = 126.36 to
208.44 um (82.08 um), and the centre channel between the west and east slices
is 10.392 um wide. The east origins are offset by 0.024 um from the 0.048 um
grid so that the pins of the mirrored slices land on the top's M5 tracks. The
slice heights and the band are multiples of two rows (0.54 um), so the MX and
R180 slices keep their rail polarity.

The band holds, from west to east: the walker and shootdown port registers and
the sequencer, the reverse-index row with cell strips north and south of it,
then the core ports, crossbars and response queues, and at the east end the
registers and the AXI4-Lite port. The sixteen reverse-index macros stand in one
row of eight facing pairs (left macro MY with pins east, a 7.0 um pin channel
that also holds the way's compare, right macro R0 with pins west), 25.94 um
apart. The row runs from x = 12.96 to 219.40 um with its macros at
y = 146.40 to 188.40, centred on the band. It ends 5.3 um west of the east
slices' lookup pins, so no east-slice lookup wire crosses it.

Inside a slice (master view, pin edge south, y = 0), each sub-bank's eight
macros stand in four columns of two along the slice's outer edge, with their
pins turned to the logic. From the outer edge inward the columns are data ways
2 and 3, data ways 0 and 1, tag ways 2 and 3, tag ways 0 and 1. The tag columns
are innermost because the tag read, correction and compare are the slice's
critical path. Ways 0 and 2 are the lower macro of their column.

.. table:: Slice macro placement (master, lower-left corners, um)

   =============================  ===========  =======  =========================
   Column                         Orientation  x        y (lower and upper macro)
   =============================  ===========  =======  =========================
   sub-bank 0, data ways 2 and 3  MY           1.080    38.04 and 81.12
   sub-bank 0, data ways 0 and 1  MY           15.010   38.04 and 81.12
   sub-bank 0, tag ways 2 and 3   MY           28.940   38.04 and 81.12
   sub-bank 0, tag ways 0 and 1   MY           50.660   38.04 and 81.12
   sub-bank 1, tag ways 0 and 1   R0           134.796  38.04 and 81.12
   sub-bank 1, tag ways 2 and 3   R0           156.516  38.04 and 81.12
   sub-bank 1, data ways 0 and 1  R0           178.236  38.04 and 81.12
   sub-bank 1, data ways 2 and 3  R0           192.166  38.04 and 81.12
   large-page data                R0           75.6     40.5
   =============================  ===========  =======  =========================

Each outer column has a 5.0 um pin channel on its pin side, and the inner
columns a 2.16 um halo to the logic. The large-page macro sits in the middle
region, with its pins toward sub-bank 0, which reads it. The lookup pipeline
fills the strip along the pin edge (y = 0 to 35.88 um) and the middle region
between the sub-banks (x = 69.54 to 132.64 um).

Pins
~~~~

All 528 slice signal pins are on the pin edge (the south edge of the master)
on M5, every third track (0.144 um). The other three edges have none. Power
leaves as M6 straps.

.. table:: Slice pin zones (master x, um)

   =========  ==================  =====  ==================================================
   Zone       x                   Pins   Ports
   =========  ==================  =====  ==================================================
   outer      10.000 to 48.736    269    walk 67, maintenance 65, report 49, injection mask
                                         64, events 4, ``init_done``, ``rst_n``,
                                         ``scan_en``, ``test_mode``, scan 16
   clock      101.088             1      ``clk``
   inner      154.976 to 192.176  258    lookups 154, answers 104
   =========  ==================  =====  ==================================================

.. table:: Top pins per die edge

   =====  =====  ===================================================================
   Edge   Pins   Placement
   =====  =====  ===================================================================
   north  496    cores 0 to 3, M7, 0.128 um pitch, 124 per core at x = 240.0, 285.0,
                 330.0 and 375.0 (15.9 um each), over ``u_slice1``
   south  496    cores 4 to 7, as north, over ``u_slice3``
   west   275    within the band, M4 and M6, 0.192 um pitch: walker 115 (y = 170.0 to
                 192.1), ``clk`` at y = 167.40, shootdown 76 (y = 150.0 to 164.6),
                 reset and test 83 (y = 130.0 to 145.9)
   east   114    within the band, M4 and M6: AXI4-Lite 113 and ``axi_clk_phase``
                 (y = 156.4 to 178.4)
   =====  =====  ===================================================================

Every core pin is east of the reverse-index row, and its wires come down on M7
over the eastern slices into the band. The west and east pins stay within the
band, because the slices own M1 to M6 above and below it.

Derived sizes
-------------

Every figure in this section is an estimate from cell counts, macro sizes and
track arithmetic. The first synthesis and the first slice and top floorplans
replace them with measured figures.

Macros
~~~~~~

The macro LEFs give ``fakeram_256x64`` 16.72 by 42.0 um, ``fakeram7_256x34``
8.93 by 42.0 um and ``fakeram_32x46`` 6.08 by 11.2 um. Each has every signal
pin on its left edge on M4 and obstructions on M1 to M4 only, so M5 and above
pass over it. A slice has 8 of the first, 8 of the second and one of the
third, and the top 16 of the second, 84 in all.

Cell area
~~~~~~~~~

The ASAP7 library LEF gives these sizes (R cells, 0.270 um rows):
``DFFHQNx1`` 1.080 by 0.270 um (0.292 um²), the scan flop ``SDFHx1`` 0.365 um²,
``NAND2xp5`` 0.058 um², ``AOI22xp5`` 0.087 um², ``XOR2xp5`` 0.131 um² and
``ICGx1`` 0.262 um². We take a mean of 0.080 um² for combinational cells and
0.365 um² for every flop, since all are scan flops.

* Slice: about 10,300 flops (miss queues 2,700, large-page array and copy
  2,460, pipeline registers 2,800, pseudo-LRU 1,540, maintenance 650, the rest
  200), 17% of 62,000 cells, so 0.128 um² a cell and 7,960 um².
* Top: about 12,900 flops (response queues 6,530, core buffers 3,840, core and
  crossbar registers 1,580, sequencer and registers 900), 43% of 30,000 cells,
  so 0.202 um² a cell and 6,070 um².

Slice outline
~~~~~~~~~~~~~

A sub-bank's macro block is 69.54 um wide (1.08 edge, 8.93 + 5.0 + 8.93 + 5.0
+ 16.72 + 5.0 + 16.72, 2.16 halo) and 88.32 um high (1.08 + 42.0 + 1.08 + 42.0
+ 2.16). With the large-page macro and its halo the macros take 12,445 um². At
63% starting utilization the cells need 7,960 / 0.63 = 12,630 um² more, so a
slice needs at least 25,080 um².

With the band fixed by its track count (below), the die keeps 1.25:1 when
``2W + 14.712 = 1.25 (2H + 86.40)``, where the constants are the centre channel
and the die margins of 2.16 um. Solving with ``W x H >= 25,080`` on the row grid
gives a slice of 202.176 by 124.200 um (25,110 um², 62.8% starting
utilization) and a die of 419.064 by 334.800 um. The first estimate was
195 by 135 um in a 400 by 320 um die. The slice is wider and lower so that the
taller band does not spoil the aspect ratio.

Band tracks
~~~~~~~~~~~

Over the reverse-index macros only M6 runs east-west (the macros block M1 to
M4, and M5 and M7 are vertical). The band's M6 carries power straps of two
0.288 um wires every 10.8 um, which block 12 of 169 tracks (7.1%). We plan for
80% use of the rest, that is 11.6 wires per um of band height. The worst cut is
at the east end of the row, x = 219.4 um:

.. table:: Wires crossing the band at each cut

   =========================================================  =======  =======  =======
   Group                                                      x = 40   x = 150  x = 219
   =========================================================  =======  =======  =======
   west slices' lookups and answers (2 x 258)                 0        0        516
   east slices' walk, maintenance valid and report (2 x 117)  234      234      234
   shared maintenance command bus                             64       64       64
   injection mask to the west slices                          64       64       64
   reverse-index address, data, compare and results           263      102      0
   west slices' events and ``init_done``                      10       10       10
   sequencer to registers and answer tracking                 17       17       17
   scan, reset, test, clock trunk and sweep done              47       47       47
   **total**                                                  **699**  **538**  **952**
   =========================================================  =======  =======  =======

The reverse-index traffic is 303 wires where the row begins (8 address, 34 write
data, 20 compare tag, 17 enables, and 16 ways of match and 13-bit location) and
falls to none at its east end, since each pair's compare sits in its channel.
952 wires need 952 / 0.8 / 0.929 = 1,281 tracks, which is 82.0 um of M6, so the
band is 82.08 um (152 pairs of rows). The strips beside the row also have M4,
about 670 more usable tracks, which we keep as margin. East of the row the band
is not critical: there M2 to M7 are all free, about 2,400 usable
tracks against some 920 wires through the crossbars.

Before the maintenance payload was made one shared bus, each slice had its own
64-bit command bus, and the same cut carried 192 more wires (1,144) and needed 98.5 um.

Rent's rule
~~~~~~~~~~~

Rent's rule, ``T = t B^p``, relates a block's terminals ``T`` to its cells
``B`` (*A New Design Methodology Based on System-Level Interconnect
Prediction*, Section III). With ``t = 3.5`` terminals per cell (a NAND2 has 3,
a scan flop 5) the slice's 62,000 cells give 500 pins at ``p = 0.45``, 870 at
0.5 and 1,510 at 0.55. The port list has 528, which is ``p = 0.45``, low for
logic and usual for a block whose cells mostly serve its own memories. The same
section notes that large partitions fall below the line (region II), which fits
a slice whose interface is fixed by the architecture. We use the estimate at
``p = 0.5`` as the pin edge's capacity target: at 0.144 um the edge holds 1,400
pins, so even 870 fit without moving the zones.

For the band, the west half of the design (139,000 cells) gives
``t B^p`` = 810 terminals at ``p = 0.46`` and 1,300 at 0.5, less the 275 west
die pins, so 540 to 1,030 wires across the middle. Our count of 952 is near the
top of that range, as expected, since all lookups meet at crossbars east of the
middle. The band is sized from the count, not from the rule.

The centre channel carries no slice-to-slice wires, because slices do not talk
to each other and have no pins on those edges, so Rent's rule gives it nothing
to carry. Its width, 10.392 um, is set by the die grid and stays within the
specification's 12 um.

Budgets
-------

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail (18.9 mV at 0.63 V). The top's grid, from
the bumps (sources on M9) down to the slices' M6 strap pins and the band's
cells, may drop 2.5% (15.75 mV). Each slice, from its M6 pins to its cells and
macros, may drop 0.5% (3.15 mV). The estimated macro load is 20.4 mW per slice
(32.4 mA) and 16.0 mW at the top.

Clock
~~~~~

.. table:: Clock budgets

   ==================  ===========================================  ==========  ========
   Budget              Top                                          Slice       Total
   ==================  ===========================================  ==========  ========
   insertion delay     port to slice clock pin, 300 ps              300 ps      640 ps
                       (top sinks balanced to the slice sinks)                  (40 spare)
   skew                top sinks against slice arrivals, 60 ps      50 ps       120 ps
                                                                                (10 spare)
   ==================  ===========================================  ==========  ========

The clock enters on the west edge at the band centre line and runs east on a
trunk along it, with a tap to each slice's clock pin at the middle of its pin
edge. The farthest pin (``u_slice1`` and ``u_slice3``) is about 357 um of wire
from the port. The top's own flops and the reverse-index macros are balanced to
the slices' sinks.

Slice ports
~~~~~~~~~~~

Every slice port is registered on both sides, so each port path has one
``clk`` cycle less 25 ps of uncertainty, 875 ps, split between the top and the
slice. Budgets count from the mean clock arrival at the registers. The top's
share includes its launching register or its capturing logic and setup, and the
slice's share its own. These first values are to be replaced by the worst of
the four placed instances.

.. table:: Slice port budgets in ``func`` (ps)

   ============================================  =====  ======  ======  =====================================
   Port                                          Dir    Top     Slice   What limits it
   ============================================  =====  ======  ======  =====================================
   ``lookup_valid``, ``lookup_data``             in     575     300     top wire from the crossbar register
   ``lookup_ready``                              out    725     150     crossbar grant and 8:1 multiplexer
   ``response_valid``, ``response_data``         out    725     150     response queue write
   ``walk_valid``, ``walk_data``                 out    725     150     up to 410 um to the sequencer
   ``walk_ready``                                in     475     400     slice arbiter pops its request
   ``maint_valid``, ``maint_data``               in     625     250     up to 410 um from the sequencer
   ``report_valid``, ``report_data``             out    725     150     up to 410 um to the sequencer
   ``report_ready``                              in     475     400     slice report FIFO pop
   ``inject_mask``                               in     575     300     register file to fill write data
   ``event_corrected``, ``event_uncorrectable``  out    725     150     to the event flags at the east end
   ``init_done``                                 out    725     150     to the core ports and registers
   ``rst_n``                                     in     510     365     from the pin (360 ps) to every flop
   ============================================  =====  ======  ======  =====================================

``scan_en`` and ``test_mode`` are constant in ``func``. In ``shift`` the
10.0 ns cycle is split 5.0 ns to the top and 4.975 ns to the slice for
``scan_in``, ``scan_out`` and ``scan_en``. For hold at the fast corner each
side assumes no delay from the other, against a clock that may arrive up to
60 ps later on the capturing side.

What was run
------------

Nothing in this document comes from a tool run yet. The sizes are short
calculations from the port lists, the package widths, the macro and cell LEF
files and the technology LEF (M4 and M5 pitch 0.048 um, M6 and M7 0.064 um).
No synthesis, floorplan, timing or power-grid run has checked them.
