Naas-STLB interface specification
=================================

This page gives everything that is seen at the ports of ``stlb_top`` and of
the hardened ``stlb_slice``: the ports, their bit layouts, the handshake rules,
the results a lookup or a shootdown can give, the registers, the resets, and
the outcome wherever two requests meet on one address or resource. A testbench
can be written from this page alone. The design behind it is in the
*Naas-STLB design specification*.

Conventions
-----------

Every port is sampled on the rising edge of its clock. A transfer on a
valid/ready pair happens at an edge at which both are sampled high. Once valid
is high it stays high, with its data unchanged, until the transfer, and valid
never waits for ready. Ready may rise and fall at any time unless a rule below
says otherwise. Every output comes from a register, and no output depends
combinationally on an input.

Edges are counted from the edge at which a request transfers (edge 0). "After
edge n" means in the cycle that follows edge n. A latency of n cycles means the
answer's valid is high after edge n.

Top-level ports
---------------

.. table:: Core port N (N = 0 to 7; cores 0 to 3 on the north edge, 4 to 7 south)

   ======================  =====  =====  =====  =============================================
   Port                    Dir    Width  Clock  Meaning
   ======================  =====  =====  =====  =============================================
   ``coreN_req_valid``     in     1      clk    lookup request valid
   ``coreN_req_ready``     out    1      clk    request can be taken
   ``coreN_req_data``      in     72     clk    request, layout below
   ``coreN_rsp_valid``     out    1      clk    answer valid
   ``coreN_rsp_ready``     in     1      clk    core takes the answer
   ``coreN_rsp_data``      out    48     clk    answer, layout below
   ======================  =====  =====  =====  =============================================

.. table:: Walker (west edge)

   ======================  =====  =====  =====  =============================================
   Port                    Dir    Width  Clock  Meaning
   ======================  =====  =====  =====  =============================================
   ``walk_req_valid``      out    1      clk    walk request valid
   ``walk_req_ready``      in     1      clk    walker takes the request
   ``walk_req_data``       out    67     clk    walk request, layout below
   ``walk_fill_valid``     in     1      clk    fill valid
   ``walk_fill_ready``     out    1      clk    fill can be taken
   ``walk_fill_data``      in     44     clk    fill, layout below
   ======================  =====  =====  =====  =============================================

.. table:: Shootdown (west edge)

   ======================  =====  =====  =====  =============================================
   Port                    Dir    Width  Clock  Meaning
   ======================  =====  =====  =====  =============================================
   ``sd_req_valid``        in     1      clk    shootdown request valid
   ``sd_req_ready``        out    1      clk    request can be taken
   ``sd_req_data``         in     64     clk    shootdown request, layout below
   ``sd_ack_valid``        out    1      clk    acknowledge valid
   ``sd_ack_ready``        in     1      clk    master takes the acknowledge
   ``sd_ack_data``         out    8      clk    acknowledge, layout below
   ======================  =====  =====  =====  =============================================

.. table:: AXI4-Lite slave (east edge)

   ======================  =====  =====  ==========  ========================================
   Port                    Dir    Width  Clock       Meaning
   ======================  =====  =====  ==========  ========================================
   ``s_axi_aresetn``       in     1      axi_clk     reset of the AXI domain, active low
   ``s_axi_awvalid``       in     1      axi_clk     write address valid
   ``s_axi_awready``       out    1      axi_clk     write address taken
   ``s_axi_awaddr``        in     12     axi_clk     byte address, bits 1:0 ignored
   ``s_axi_awprot``        in     3      axi_clk     ignored
   ``s_axi_wvalid``        in     1      axi_clk     write data valid
   ``s_axi_wready``        out    1      axi_clk     write data taken
   ``s_axi_wdata``         in     32     axi_clk     write data
   ``s_axi_wstrb``         in     4      axi_clk     byte enables
   ``s_axi_bvalid``        out    1      axi_clk     write response valid
   ``s_axi_bready``        in     1      axi_clk     master takes the response
   ``s_axi_bresp``         out    2      axi_clk     OKAY (0) or SLVERR (2)
   ``s_axi_arvalid``       in     1      axi_clk     read address valid
   ``s_axi_arready``       out    1      axi_clk     read address taken
   ``s_axi_araddr``        in     12     axi_clk     byte address, bits 1:0 ignored
   ``s_axi_arprot``        in     3      axi_clk     ignored
   ``s_axi_rvalid``        out    1      axi_clk     read data valid
   ``s_axi_rready``        in     1      axi_clk     master takes the data
   ``s_axi_rdata``         out    32     axi_clk     read data
   ``s_axi_rresp``         out    2      axi_clk     OKAY (0) or SLVERR (2)
   ``axi_clk_phase``       out    1      clk         marks the ``clk`` cycle before each ``axi_clk`` edge
   ======================  =====  =====  ==========  ========================================

.. table:: Clock, reset and test (west edge)

   ======================  =====  =====  =====  =============================================
   Port                    Dir    Width  Clock  Meaning
   ======================  =====  =====  =====  =============================================
   ``clk``                 in     1      ..     core clock, 0.900 ns in ``func``
   ``rst_n``               in     1      clk    reset of the whole block, active low
   ``scan_en``             in     1      clk    scan shift enable
   ``test_mode``           in     1      clk    test mode, holds every clock gate open
   ``scan_in``             in     40     clk    scan chain inputs, slice k on 8k to 8k+7, top on 32 to 39
   ``scan_out``            out    40     clk    scan chain outputs, same order
   ======================  =====  =====  =====  =============================================

``axi_clk`` is made inside the block: it rises at every second rising edge of
``clk``. The AXI master outside runs on the ``clk`` edges that follow a cycle
with ``axi_clk_phase`` high, and those are exactly the ``axi_clk`` edges.

Bit layouts
-----------

.. table:: Request (``coreN_req_data``)

   ========  ===========  ===================================================
   Bits      Field        Meaning
   ========  ===========  ===================================================
   71        user         user-mode access
   70:68     access       bit 68 read, 69 write, 70 execute
   67:60     id           returned in the answer
   59:52     eid          enclave ID of the requester, 0 outside enclaves
   51:36     asid         address-space ID
   35:0      vpn          virtual page, ``VA[47:12]``
   ========  ===========  ===================================================

.. table:: Answer (``coreN_rsp_data``)

   ========  ===========  ===================================================
   Bits      Field        Meaning
   ========  ===========  ===================================================
   47:45     bank         ``{slice, sub-bank}`` that answered
   44        corrected    a tag word of the set was corrected for this lookup
   43:42     status       HIT 0, FAULT 1, RETRY 2, ERROR 3
   41        large_page   the translation is a 2 MB page
   40:36     perm         ``{dirty, user, execute, write, read}``, 0 unless HIT
   35:8      ppn          physical page, ``PA[39:12]``, 0 unless HIT
   7:0       id           the request's id
   ========  ===========  ===================================================

.. table:: Walk request (``walk_req_data``)

   ========  ===========  ===================================================
   Bits      Field        Meaning
   ========  ===========  ===================================================
   66:65     slice        slice of the missing lookup
   64        subbank      sub-bank of the missing lookup
   63:60     entry        miss-queue entry
   59:52     eid          requester's eid
   51:36     asid         requester's ASID
   35:0      vpn          virtual page to walk
   ========  ===========  ===================================================

.. table:: Walker fill (``walk_fill_data``)

   ========  ===========  ===================================================
   Bits      Field        Meaning
   ========  ===========  ===================================================
   43:42     slice        as in the walk request
   41        subbank      as in the walk request
   40:37     entry        as in the walk request
   36        fault        no valid translation
   35        large_page   2 MB page (``ppn[8:0]`` ignored)
   34        global_page  translation valid in every ASID
   33        enclave      enclave page
   32:28     perm         ``{dirty, user, execute, write, read}``
   27:0      ppn          physical page
   ========  ===========  ===================================================

.. table:: Shootdown request (``sd_req_data``) and acknowledge (``sd_ack_data``)

   ========  ===========  ===================================================
   Bits      Field        Meaning
   ========  ===========  ===================================================
   63:60     op           operation, table below
   59:52     eid          enclave ID operand
   51:36     asid         ASID operand
   35:0      addr         vpn, or a ppn in bits 27:0
   7:4       removed      (acknowledge) copies removed, saturating at 15
   3:0       op           (acknowledge) the request's op
   ========  ===========  ===================================================

Lookups
-------

Where a lookup goes
~~~~~~~~~~~~~~~~~~~

The bank is ``{h[1:0], h[2]}`` (slice, sub-bank), where ``h`` is the XOR of the
twelve 3-bit groups of the vpn, ``h = vpn[2:0] ^ vpn[5:3] ^ ... ^ vpn[35:33]``.
It is returned in every answer and selects the slice and sub-bank of a walk
request. Each bank caches 4 KB pages in 256 sets of 4 ways (set ``vpn[7:0]``),
and each slice 32 entries of 2 MB pages shared by its two banks.

Results
~~~~~~~

An entry matches a request when it is valid, its page equals the request's
(``vpn[35:0]`` for a 4 KB entry, ``vpn[35:9]`` for a 2 MB entry), its ASID
equals the request's or it is global, and its eid equals the request's. When
more than one matches, the lowest 4 KB way is used, a 4 KB entry before a 2 MB
entry, and the lowest index among 2 MB entries (a global entry and one of the
request's ASID can both match).

.. table:: Answer to a lookup, first matching row

   ==========================================================  ========  ===================================================================================
   Condition                                                   Status    Fields
   ==========================================================  ========  ===================================================================================
   a tag word of the set has two flipped bits                  ERROR     ppn, perm, large_page 0
   a match whose data word fails its parity                    ERROR     ppn, perm, large_page 0
   a match that was written after the lookup read it           RETRY     ppn, perm, large_page 0
   a match with an access bit not in ``perm[2:0]``,            FAULT     ppn and perm 0, large_page of the entry, or of the fill for a FAULT given by a fill
   or ``user`` set and ``perm[3]`` clear,
   or an enclave page and request eid 0
   any other match                                             HIT       ppn, perm and large_page of the entry
   no match                                                    miss      answered after the walk (below)
   ==========================================================  ========  ===================================================================================

For a 2 MB HIT the ppn is ``{ppn[27:9], vpn[8:0]}``. ``corrected`` is 1 when a
tag word of the set had one flipped bit, whatever the status. An answer given
by a fill has ``corrected`` 0. The answer's ``bank`` and ``id`` are always set.

Misses
~~~~~~

A lookup that matches nothing waits for a walk. Lookups of the same
``(vpn, asid, eid)`` in one bank share one walk, unless the first was marked by
an invalidation (below). The walk's fill answers every lookup that waits for
it, each by the rules above applied to the filled translation, except:

* RETRY when the fill may not be cached: the lookups' miss entry was marked by
  an invalidation, or the fill is of a blocked page (see shootdowns). Answers
  of a fill that are still being given out when a matching invalidation, or a
  block of the fill's ppn, reaches the slice are RETRY too.
* FAULT when the fill has ``fault`` set, or has both ``large_page`` and
  ``enclave`` set. RETRY comes before FAULT.

The filled page is written into the bank's set (4 KB) or the slice's 2 MB array
unless the fill answers RETRY, is one of the faulting fills above, or finds an
entry that already matches the first waiting request. The written entry takes the waiting request's
ASID and eid and the fill's ``global_page``, ``enclave`` and ``perm``.

Latency
~~~~~~~

Without contention (every core takes answers at once, at most one lookup per
cycle per bank, no maintenance in the bank) a lookup that hits raises
``rsp_valid`` after edge 10. A correctable tag error adds nothing. The
specification's bound is 10.

Throughput
~~~~~~~~~~

Each core port can accept one request per cycle, and each bank one lookup per
cycle. Every core that sends one request per cycle, all to its own bank, and
takes every answer at once, gets one answer per cycle.

Core port rules
~~~~~~~~~~~~~~~

* ``req_ready`` is high when the port is out of reset, the reset sweeps are
  done, and its request queue of three words, the input register's included,
  will have room. The port holds up to 10 answers. A request leaves the queue
  only with a free answer slot, which stays reserved until the core takes its
  answer. A core whose 10 answer slots are all reserved can have 13 requests
  outstanding.
* Answers to one core come in any order. The id tells them apart. When two
  banks answer one core in the same cycle both answers arrive, one after the
  other.
* ``rsp_valid`` stays high with stable data until ``rsp_ready``.
* A core must take answers without waiting for any shootdown acknowledge. A
  shootdown acknowledge can wait for an answer that a core holds back.

Walker port rules
-----------------

* A walk request is sent for each miss that can not share a walk. Each
  outstanding request has its own ``{slice, subbank, entry}``.
* The walker must return exactly one fill for each request, with the same
  ``{slice, subbank, entry}``, in any order, at any edge after the request's
  transfer. It must not return a fill for a request it has not taken.
* ``walk_fill_ready`` may be low at any time, for example while a shootdown
  uses the sequencer. A fill taken during an INV_ASID, INV_EID or INV_ALL
  waits until the sweep has ended in its slice, so the sweep never removes
  what the fill writes.
* Requests from the four slices are sent round-robin. The order among banks is
  free.

Shootdowns
----------

The block takes one shootdown at a time. ``sd_req_ready`` is low from the
request's transfer until its acknowledge has been taken, and while four blocked
pages are remembered (below), whatever the next request's op. Each request gets
exactly one acknowledge, with its op.

.. table:: Shootdown operations

   =====  ==========  ===================================  ==========================================  ============
   op     Name        Operands                             Effect                                      Bound
   =====  ==========  ===================================  ==========================================  ============
   0      INV_PAGE    addr = vpn, asid                     4 KB entries of vpn with that ASID or       edge 12
                                                           global, and 2 MB entries with that
                                                           ``vpn[35:9]`` and ASID or global, in every
                                                           slice. eid is ignored.
   1      INV_ASID    asid                                 every non-global entry of that ASID         none
   2      INV_EID     eid                                  every entry of that eid                     none
   3      INV_ALL     none                                 every entry                                 none
   4      BLOCK       addr[27:0] = ppn of an enclave page  every enclave copy of that ppn              edge 11
   5      REMOVE      as BLOCK                             as BLOCK                                    edge 11
   6-15   none        none                                 no effect, acknowledged with removed 0      none
   =====  ==========  ===================================  ==========================================  ============

The bound is the edge after which ``sd_ack_valid`` is high, counted from the
request's transfer, when nothing contends: no other maintenance in the slices,
every core taking answers at once, and at most one copy per slice (for BLOCK
and REMOVE, also no fill of that ppn in flight). Within it, ``sd_ack_valid`` is
high after edge 9 for INV_PAGE and after edge 8 for BLOCK and REMOVE when no
answer waits in the top's response queues or core buffers as the last slice
acknowledges, and three edges later when one does. The specification's bound is
12.

``removed`` counts the entries removed, saturating at 15: for INV_PAGE the 4 KB
ways and 2 MB entries invalidated in all slices (the uncorrectable tag words
that it clears are not counted), for BLOCK and REMOVE the forward locations
invalidated, one for each reverse-index entry of the page, whether or not the
location still held it. The sweeps report 0. The sweeps have no bound and take
about 3,070 cycles. A sweep writes only the entries it removes and the
uncorrectable tag words it clears.

Every invalidation also stops lookups that are waiting for a walk from caching
what that walk returns (they answer RETRY). INV_PAGE does this for every
waiting lookup with the same ``vpn[35:9]``, of any ASID, INV_ASID for that
ASID, INV_EID for that eid and INV_ALL for all.

BLOCK and REMOVE act the same way. They find copies through a reverse index of
enclave pages, so a copy of that ppn cached from a fill without ``enclave`` is
not removed. Instead of marking waiting lookups, a block is remembered until
every walk that was outstanding when it was taken has sent its fill, and any
fill of that ppn in that time is answered RETRY and not cached. Four blocks can
be remembered at once.

A block invalidates the locations that the reverse index names without
reading them. A location can name an entry that another page has just taken,
so a block can also invalidate one entry of another page, which then misses
once and walks again. No copy of the blocked page survives.

An acknowledge guarantees that no copy of the removed translations remains and
that every answer carrying one of them has already been taken by its core.

AXI4-Lite registers
-------------------

All registers are 32 bits wide, at byte offsets in ``s_axi_awaddr`` and
``s_axi_araddr`` (bits 1:0 ignored), on ``axi_clk``.

.. table:: Register map

   ======  ========================  =========================  ============  =================================================================================================
   Offset  Name                      Access                     Reset         Fields
   ======  ========================  =========================  ============  =================================================================================================
   0x000   ID                        read only                  0x53544C42    constant
   0x004   STATUS                    read only                  0x00000000    [0] init_done, [1] inject_armed
   0x008   INJECT_CONTROL            read and write             0x00000000    [0] arm (reads as ``STATUS.inject_armed``), [2:1] target: 0 tag word, 1 data word, 2 reverse word
   0x010   INJECT_MASK_LOW           read and write             0x00000000    mask[31:0]
   0x014   INJECT_MASK_HIGH          read and write             0x00000000    mask[63:32]
   0x020   COUNT_CORRECTED           read, any write clears     0x00000000    answers with ``corrected`` set
   0x024   COUNT_UNCORRECTABLE       read, any write clears     0x00000000    answers with status ERROR
   0x028   COUNT_WALKS               read, any write clears     0x00000000    walk request transfers
   0x02C   COUNT_SHOOTDOWNS          read, any write clears     0x00000000    acknowledge transfers
   0x030   COUNT_REVERSE_EVICTIONS   read, any write clears     0x00000000    reverse-index entries evicted to make room
   ======  ========================  =========================  ============  =================================================================================================

Unnamed bits read 0 and ignore writes.

Access rules
~~~~~~~~~~~~

* Reads of any other offset return 0 with SLVERR. Writes to them have no
  effect and answer SLVERR. Every other access answers OKAY, except the one
  below.
* Writes to ID and STATUS have no effect.
* Writes to the read-and-write registers honour ``wstrb`` per byte.
* Writes to INJECT_CONTROL, INJECT_MASK_LOW and INJECT_MASK_HIGH while
  ``STATUS.inject_armed`` is 1 have no effect. An armed injection can only be
  ended by the injection itself or by a reset.
* A write of INJECT_CONTROL with ``arm`` 1 and target 3 has no effect and
  answers SLVERR. Writing ``arm`` 0 stores the target and does not arm.
* A write to a counter clears it, whatever ``wdata`` and ``wstrb``. Counters
  are 32 bits and wrap.
* The slave handles one write and one read at a time. It may take AW and W at
  different edges. A write takes effect at the edge at which the later of the
  two is taken, and ``bvalid`` rises after that edge. A read returns the value
  just before the edge at which its address is taken, and ``rvalid`` rises
  after that edge.

Counter timing
~~~~~~~~~~~~~~

Counted events come from ``clk`` logic and are taken by the AXI domain at the
next ``axi_clk`` edge. Every event is counted exactly once. A read whose
address is taken at least 4 ``clk`` cycles after the event's port edge
includes it: for COUNT_CORRECTED and COUNT_UNCORRECTABLE the edge after which
the answer's ``rsp_valid`` rises, for COUNT_WALKS the ``walk_req`` transfer,
for COUNT_SHOOTDOWNS the ``sd_ack`` transfer. A read taken at or before that
edge excludes it, except that the two error counters may count an answer
before the core sees it, from 3 cycles after its request's transfer. A reverse
eviction is counted within 64 cycles of the transfer of the fill that caused
it, when no other maintenance is queued.

When a counter is cleared at the same ``axi_clk`` edge at which events are
taken, it holds just those events afterwards (1 for a single event). Several events taken at one edge all
count (up to 8 corrections per ``clk`` cycle, for example).

Error injection
~~~~~~~~~~~~~~~

Writing INJECT_CONTROL with ``arm`` 1 arms one injection: bit ``i`` of the mask
is XORed into bit ``i`` of at most one word as it is written, after which
``inject_armed`` reads 0.

* Tag and data targets are given to one 4 KB fill that is not a fault and is
  sent to its slice with caching allowed (not of a blocked page), in any
  slice. A fill accepted at the walker port 4 or more ``clk`` cycles after the
  arming write is a candidate, and when several candidates are in flight,
  which one takes the injection is free. Whether a fill accepted earlier takes
  the injection is free. When that fill is written, its tag or data word is
  injected. When it writes nothing, because its miss entry was marked by an
  invalidation or an entry already matched, no word is injected and the
  injection is used up all the same. A 2 MB fill is never injected.
* The fill takes the mask as it stands when the fill takes the injection.
  Later writes to the mask and ``s_axi_aresetn`` do not change what it
  writes. Until that fill is written, no other fill takes an injection, so an
  injection armed meanwhile goes to a later fill.
* The reverse target takes the next word written into the reverse index by an
  enclave fill.

``inject_armed`` reads 0 in reads taken 4 or more ``clk`` cycles after the
first answer of the fill that took the injection has been raised (for the
reverse target, the injected enclave fill's). The formats of the targets:

.. table:: Injection targets

   ===========  ================================================================================
   Target       Stored word
   ===========  ================================================================================
   tag word     [63:57] check bits of an extended Hamming (64,57) code, [56:55] 0, [54] valid,
                [53:26] ``vpn[35:8]``, [25:10] asid, [9:2] eid, [1] global_page, [0] enclave
   data word    [33] even parity over the word, [32:28] perm, [27:0] ppn
   reverse      [33] valid, [32:13] ``ppn[27:8]``, [12:11] slice, [10] sub-bank, [9:2] set,
                [1:0] way
   ===========  ================================================================================

The effects seen at the ports:

* One flipped tag bit: lookups of that set in that bank answer with
  ``corrected`` 1, and those of that page HIT.
  If the bank then has 4 cycles without a lookup or command, the word has been
  rewritten and later lookups answer with ``corrected`` 0. Only a lookup's
  read, hit or miss, writes the corrected word back. Fills, invalidations and
  sweeps correct the word for their own compare and leave it stored as it is,
  unless they write that way.
* Two flipped tag bits: every lookup of that set in that bank answers ERROR
  until an invalidation rewrites the way. A sweep writes an uncorrectable way
  invalid, and so does INV_PAGE of any vpn with that set and the same ``h[2]``,
  the sub-bank bit of the bank. Three or more flips give no defined result.
* An odd number of flipped data bits: lookups matching that entry answer ERROR.
  An even number returns the flipped ppn and perm with status from them.
* Reverse word: there are no check bits, so a later block of that page acts on
  the flipped fields. A flipped valid bit loses the entry, and a block of that
  ppn then leaves its copy.

Resets
------

``rst_n``
~~~~~~~~~

Let edge ``e0`` be the first ``clk`` edge that samples ``rst_n`` low and edge
``r`` the first later edge that samples it high. ``rst_n`` must be low for at
least 4 ``clk`` cycles (``r - e0 >= 4``). The block registers ``rst_n`` once
before it reaches any logic, so the registers inside take their reset one edge
later than the pin's level, while the port outputs below follow the pin's
level from ``e0``.

* Transfers at or before ``e0`` take place as usual, and everything inside is
  discarded at ``e0 + 1``: a request taken at or before ``e0`` whose answer was
  not taken by ``e0`` gets no answer, a walk request gets no use for its fill,
  a shootdown gets no acknowledge, and an AXI transaction not finished by
  ``e0`` gets no response. The cores, the walker and the shootdown master must
  be reset with the block, and the AXI master must abandon such a transaction
  or be reset with ``s_axi_aresetn`` at the same time.
* After ``e0``, ``req_ready``, ``rsp_valid``, ``walk_req_valid``,
  ``walk_fill_ready``, ``sd_req_ready``, ``sd_ack_valid`` and ``axi_clk_phase``
  are low. The AXI handshake outputs are low after ``e0 + 1``. The AXI master
  sees no mark after ``e0``, so no AXI transfer takes place after ``e0``.
* Every register takes its reset value at each edge from ``e0 + 1`` to ``r``,
  so after ``r`` every cached translation, miss, block and counter is gone and
  the registers hold their reset values.
* ``axi_clk`` has an edge at every ``clk`` edge from ``e0 + 1`` to ``r``. The
  last ``axi_clk`` edge in reset is ``r``, and the first after it ``r + 2``,
  with ``axi_clk_phase`` high after ``r + 1``. The AXI handshake ready outputs
  are high after ``r + 2`` when ``s_axi_aresetn`` is high, so an AXI transfer
  can complete at ``r + 4``.
* ``req_ready``, ``walk_fill_ready`` and ``sd_req_ready`` rise together, after
  the reset sweeps, after an edge no earlier than ``r + 256`` and no later than
  ``r + 264`` (``r + 259`` as built). ``STATUS.init_done`` reads 1 in reads
  taken 4 or more cycles after that.

For example, with ``rst_n`` sampled low at edges 308 to 311, ``e0`` is 308 and
``r`` 312. The core ports' ``req_ready`` is low after edge 308, the AXI
``awready`` after edge 309, ``axi_clk`` rises at edges 309 to 312 and then at
314, 316 and so on, ``axi_clk_phase`` is first high after edge 313, ``awready``
is high again after edge 314, and ``req_ready`` after edge 571.

``s_axi_aresetn``
~~~~~~~~~~~~~~~~~

Let edge ``a0`` be the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low
and ``ar`` the first later ``axi_clk`` edge that samples it high. It must be low
for at least 2 ``axi_clk`` cycles.

* At ``a0`` every register of the AXI domain takes its reset value. A transfer
  at ``a0`` is discarded, as the master is reset at the same edge.
* From ``a0`` until ``ar`` every AXI handshake output is low.
* After ``ar`` the ready outputs of the idle slave are high, so a transfer can
  complete at the next ``axi_clk`` edge.
* The ``clk`` ports are not affected, and ``STATUS.init_done`` keeps
  reading 1. Events taken at ``axi_clk`` edges from ``a0`` to the edge before
  ``ar`` are not counted. An injection that a fill had already taken
  before ``a0`` still happens.

When both resets are low the block is in ``rst_n`` reset, and the AXI domain
leaves reset at the first ``axi_clk`` edge from ``r + 2`` on at which
``s_axi_aresetn`` is sampled high.

``axi_clk_phase``
~~~~~~~~~~~~~~~~~

``axi_clk_phase`` is high in exactly the ``clk`` cycles that end with an
``axi_clk`` edge, outside ``rst_n`` reset. It is low after every edge that
samples ``rst_n`` low and after ``r``. Two high cycles are at least two ``clk``
cycles apart, also around a reset. In ``shift`` and ``capture`` every ``clk``
edge is an ``axi_clk`` edge.

Requests that meet
------------------

.. table:: Outcomes

   ===================================================  ================================================================
   Case                                                 Outcome
   ===================================================  ================================================================
   two lookups of one page, any cores and cycles        Each is answered on its own. If both miss in one bank while the
                                                        first still waits, they share one walk, and its fill answers
                                                        both, in any order.
   a lookup and a fill of that page                     HIT or FAULT from the walker's translation: from the new entry,
                                                        from the same fill, or from a second walk whose fill writes
                                                        nothing. Which one is free.
   a lookup and a fill that replaces its entry          HIT from the old entry, or RETRY.
   a lookup and an invalidation of that page            HIT from the old entry taken by the core before the acknowledge
                                                        rises, or RETRY, or a miss. No answer carrying the old entry is
                                                        raised after the acknowledge rises.
   a lookup and a block of that ppn                     As for an invalidation.
   a block and a page at a stale reverse location       That page's entry may be invalidated once. Its next lookup
                                                        misses and walks again.
   two fills of one page in one bank or slice           The first is written and the second writes nothing. Each answers
                                                        its own lookups from its own fill data.
   two 4 KB misses in one 2 MB page                     Two walks. The first 2 MB fill is written, the second writes
                                                        nothing.
   a block and a fill of that ppn                       No copy remains after the acknowledge. The fill's lookups answer
                                                        RETRY, or HIT taken before the acknowledge rises.
   an invalidation and a waiting miss                   A miss that waited when the invalidation was taken answers RETRY
                                                        and its fill writes nothing. A later miss walks again.
   two shootdowns                                       One at a time, acknowledged in order.
   a shootdown and a core that holds rsp_ready low      The acknowledge waits until that core has taken every older
                                                        answer.
   answers to one core from two banks                   Both are delivered, one per cycle, in either order.
   walk requests from several banks                     Round-robin among slices, order free.
   an AXI write and a read of one register              A read taken at the write's edge returns the old value, a read
                                                        taken later the new one.
   a counter event and a clear at one edge              The counter reads 1.
   an injection and several fills in flight             One fill takes the injection. Which one is free. At most one word
                                                        is injected.
   an AXI write of the injection registers while armed  No effect.
   an AXI write and a lookup, fill or shootdown         Independent, except through injection and the counters.
   ===================================================  ================================================================

Slice boundary
--------------

These ports are inside the block, between ``stlb_top`` and each ``stlb_slice``
(``SUB_BANKS`` = 2), all on ``clk``. Every output is a register and every input
goes to a register within the slice.

.. table:: ``stlb_slice`` ports

   =======================  ===  =====  ==================================================================
   Port                     Dir  Width  Meaning
   =======================  ===  =====  ==================================================================
   ``clk``                  in   1      clock
   ``rst_n``                in   1      the block's rst_n after the top's reset register, active low
   ``lookup_valid``         in   2      bit b: lookup for sub-bank b
   ``lookup_ready``         out  2      bit b: sub-bank b takes a lookup
   ``lookup_data``          in   150    sub-bank b on bits 75b+74 to 75b: {core[2:0], request}
   ``response_valid``       out  2      bit b: answer from sub-bank b
   ``response_data``        out  102    sub-bank b on bits 51b+50 to 51b: {core[2:0], answer}, bank {2'b00, b}
   ``walk_valid``           out  1      walk request
   ``walk_ready``           in   1      the top takes it
   ``walk_data``            out  65     subbank [64], entry [63:60], eid [59:52], asid [51:36], vpn [35:0]
   ``maint_valid``          in   1      command for this slice
   ``maint_data``           in   64     op [63:60] and payload [59:0], a command register for each slice
   ``report_valid``         out  1      report
   ``report_ready``         in   1      the sequencer takes it
   ``report_data``          out  47     report, layout below
   ``inject_mask``          in   64     injection mask, held from an injected fill's command until its acknowledge
   ``event_corrected``      out  2      bit b: one-cycle pulse per answer of sub-bank b with corrected set
   ``event_uncorrectable``  out  2      bit b: one-cycle pulse per answer of sub-bank b with status ERROR
   ``init_done``            out  1      the reset sweep has ended
   ``scan_en``              in   1      as at the top
   ``test_mode``            in   1      as at the top
   ``scan_in``              in   8      this slice's chains, from a top register
   ``scan_out``             out  8      this slice's chains, to a top register
   =======================  ===  =====  ==================================================================

Slice handshakes
~~~~~~~~~~~~~~~~

* Lookups: valid/ready per sub-bank. ``lookup_ready`` is low in reset, during
  the reset sweep, and in any cycle in which the sub-bank needs its SRAM port or
  its answer port for a command, a fill answer or a write-back, and in the
  cycle after every edge that takes a command. A sub-bank holds a lookup from
  the edge that takes it until ``response_valid`` carries its answer, and
  ``lookup_ready`` is also low in the cycle after any cycle in which it holds
  15 or more. With all 16 miss entries waiting for walks, a waiting lookup is
  therefore taken only once two of those lookups have been answered. A lookup
  taken at the same edge as a location invalidation waits one cycle in the
  slice and answers one cycle late. A lookup taken at the same edge as any
  other command answers at its normal edge, RETRY if it hit an entry that the
  command writes.
* Answers: ``response_valid`` has no ready. The top sends sub-bank ``b`` at most
  16 lookups that have not yet left the top's answer queue for ``b``, and that
  queue holds 16.
* Walk requests: valid/ready, one at a time, round-robin between the
  sub-banks.
* Commands: ``maint_valid`` for one cycle per command. The slice always takes
  it into a 4-entry FIFO, and the sequencer keeps at most 4 commands per slice
  without their acknowledge. Commands are executed in order.
* Reports: valid/ready, in command order. For each command the slice sends
  first every removal and write report, then exactly one acknowledge.

.. table:: Commands (``maint_data[63:60]``) and payloads (``maint_data[59:0]``)

   ====  ==================  ========================================================================================
   op    Name                Payload
   ====  ==================  ========================================================================================
   0     MAINT_FILL          cache [44], inject_tag [43], inject_data [42], subbank [41], entry [40:37], fault [36],
                             large_page [35], global_page [34], enclave [33], perm [32:28], ppn [27:0]
   1     MAINT_INV_PAGE      eid [59:52], asid [51:36], vpn [35:0]
   2     MAINT_INV_ASID      asid [51:36]
   3     MAINT_INV_EID       eid [59:52]
   4     MAINT_INV_ALL       none
   5     MAINT_INV_LOCATION  subbank [38], set [37:30], way [29:28], ppn [27:0]
   ====  ==================  ========================================================================================

Unused payload bits are 0.

* MAINT_FILL answers the named miss entry and every entry that shares its walk
  by the lookup rules, with RETRY when ``cache`` is 0 or the entry was marked,
  and FAULT for a fault fill. It writes the page as described under Misses,
  XORing ``inject_mask[63:0]`` into the tag word when ``inject_tag`` is set and
  ``inject_mask[33:0]`` into the data word when ``inject_data`` is set. A 2 MB
  fill ignores both bits. It reports any valid enclave entry it evicted, then
  the location it wrote (when it wrote), then its acknowledge.
* MAINT_INV_PAGE probes set ``vpn[7:0]`` of sub-bank ``h[2]`` in every slice,
  clears the matching 4 KB ways there (which exist only in slice ``h[1:0]``)
  and every uncorrectable tag word of that set, and clears the matching 2 MB
  entries. It marks every miss entry with the same ``vpn[35:9]``, of any ASID.
* MAINT_INV_ASID, MAINT_INV_EID and MAINT_INV_ALL sweep all 256 sets of one
  sub-bank, then of the other, and the 2 MB array, and mark the matching miss
  entries. Each takes about 3,070 cycles. They also clear uncorrectable tag
  words.
* MAINT_INV_LOCATION writes that 4 KB way invalid in the cycle after it is
  taken, without reading it, whatever page the way holds. It sends no removal
  report, and its acknowledge leaves two edges after it is taken. Fill answers
  of its ppn that the miss queue is giving out at that moment become RETRY.
* Every command that removes a valid enclave entry reports it before its
  acknowledge. The acknowledge's ``removed`` counts the entries it cleared,
  not the uncorrectable tag words (0 for MAINT_INV_LOCATION and MAINT_FILL).
* A lookup that would answer from an entry that a command writes after the
  lookup read it answers RETRY.

.. table:: Report (``report_data``)

   ========  ===========  =====================================================================
   Bits      Field        Meaning
   ========  ===========  =====================================================================
   46:45     kind         ACK 0, FILLED 1, REMOVED 2
   44:41     removed      (ACK) entries removed by the command, saturating at 15
   40        enclave      (FILLED) the written entry is an enclave page
   39        large_page   (FILLED) the page went to the 2 MB array, set[4:0] is its index
   38        subbank      location
   37:30     set          location
   29:28     way          location
   27:0      ppn          physical page of the written or removed entry
   ========  ===========  =====================================================================

Test modes at the ports
-----------------------

In ``shift`` (``scan_en`` 1, ``test_mode`` 1) and ``capture`` (``scan_en`` 0,
``test_mode`` 1) ``clk`` runs at 10.0 ns and every register runs on it. Each
scan chain goes from ``scan_in[i]`` to ``scan_out[i]``. The chains' lengths and
order come from layout and are listed with the netlist. A slice's chain at
the top ports (bits 0 to 31) is two flops longer than inside the slice,
because it passes one top register on the way in and one on the way out. The
functional ports have no defined behaviour in these modes.
