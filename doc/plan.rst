Naas-STLB design specification
==============================

Naas-STLB is the shared last-level TLB of one eight-core cluster. It translates
48-bit virtual addresses to 40-bit physical addresses for 4 KB and 2 MB pages,
raises the answer to an uncontended hit 10 cycles after it accepts the request,
and keeps enclave translations exact through a reverse index by physical page. It is built in ASAP7 at 0.900 ns
(1.11 GHz) as a top level, ``stlb_top``, and four placed copies of one hardened
partition, ``stlb_slice``. Every width and encoding named here is defined in
``rtl/stlb_pkg.sv``. What is seen at the ports and registers, with the exact
rules a testbench checks, is in the *Naas-STLB interface specification*.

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
a reverse entry that names its location, or a report on its way that will
insert one. A reverse entry without its forward entry is allowed. Such a stale
entry costs one needless invalidation later, which can take another page's
entry at that location (see Block and remove).

Match rule and checks
~~~~~~~~~~~~~~~~~~~~~

A lookup probes its set and its slice's large-page array in the same cycle. An
entry matches when it is valid, its tag equals the request's (``vpn[35:8]`` for
4 KB, ``vpn[35:9]`` for 2 MB), its ASID equals the request's or it is global,
and its eid equals the request's. If several 4 KB ways match, the lowest way is
used, and a 4 KB match is used before a 2 MB match. If two 2 MB entries match
(a global one and one of the request's ASID, for example), the lower index is
used. A fill writes nothing when an entry already matches its waiting request,
so more than one match only happens after software maps the same page twice
without a shootdown, or after a global translation is filled for one ASID
while a private 2 MB copy of the page is cached for another.

On a match the permission and enclave checks decide the status:

* FAULT when any requested access bit (``access[2:0] = {execute, write,
  read}``) is not set in ``perm[2:0]``, when the request has ``user`` set and
  ``perm[3]`` (user) is clear, or when the entry is an enclave page and the
  request's eid is 0.
* HIT otherwise. ``perm[4]`` (dirty) is only reported.

The answer carries the status HIT (0), FAULT (1), RETRY (2) or ERROR (3), in
this order of priority: ERROR, then RETRY, FAULT and HIT. ERROR means an
uncorrectable tag word in the indexed set or a parity error in the matching
way's data word. RETRY means the answer can not be given now and the core
should ask again. Only HIT carries a physical page and permissions. For a 2 MB
hit the answer's ppn is ``{ppn[27:9], vpn[8:0]}``.

Replacement
~~~~~~~~~~~

A 4 KB fill takes the lowest invalid way of its set. When all four are valid it
takes the way named by a tree pseudo-LRU of three bits per set, ``{b2, b1,
b0}``. The bits are flops without a reset. The sweep after ``rst_n`` writes
them 0 together with the tag words, so the first victim of a full set follows
from its fills. The victim is way ``b1`` when ``b0 = 0`` and way ``2 + b2``
when ``b0 = 1``. A way whose tag word is uncorrectable counts as invalid. Every lookup answered HIT or FAULT from a 4 KB entry
and every 4 KB fill that writes a way updates the bits: an access to way 0 or 1
sets ``b0 = 1`` and ``b1 = (way == 0)``, an access to way 2 or 3 sets
``b0 = 0`` and ``b2 = (way == 2)``. Both updates are written from the
compare stage, which holds either a lookup or a probe, so the table's one
write port never has a hit's update and a fill's in the same cycle.

A 2 MB fill takes the lowest invalid entry of the array, or else the entry named
by a 5-bit pointer that starts at 0 after reset and steps by one after each
replacement of a valid entry. A reverse insert takes the entry that already
names its ppn and location (a stale one), else the lowest invalid way of its
set, or else the way named by a 4-bit pointer shared by all sets, which starts
at 0 and steps after each reverse eviction.

Lookup pipeline
---------------

Edges are counted from the clock edge at which the core port accepts the request
(edge 0). An uncontended hit raises ``rsp_valid`` after edge 10, which is the
specification's bound of 10 cycles exactly. It was 9 until the core input
register was added in front of the bank hash: the hash and the wire from a
core pin over a slice into the band did not fit in one cycle (top_place_03).

.. table:: Stations of a hit

   ====  ================================================  ==================
   Edge  Station                                           Place
   ====  ================================================  ==================
   0     core input register                               top, core port
   1     bank hash, request queue                          top, core port
   2     request crossbar output buffer                    top, band
   3     slice input register                              slice, pin edge
   4     SRAM address taken by the macros, CAM compare     slice
   5     raw tag and data words, syndromes                 slice
   6     corrected tag words, tag compare, 2 MB data       slice
   7     way select, permission and enclave checks         slice
   8     slice output register                             slice, pin edge
   9     response queue and crossbar register              top, band
   10    core response buffer, ``rsp_valid`` high          top, core port
   ====  ================================================  ==================

Every tag word is corrected in line, before the compare, so a correctable error
costs no cycle. The one-word write-back buffer of the sub-bank takes only a
lookup's corrected word, hit or miss, and writes it in the next cycle in which
the sub-bank's SRAM port is idle. A second correction while the buffer is full
is answered normally but not written back. The write-back is dropped when a
fill, invalidation or sweep has written that set and way since the lookup read
it, or writes it in the same cycle, because the buffered word would otherwise
bring back an entry that was removed, or pair an old tag with a new physical
page. Note that a location invalidation writes in the first cycle of its
command, which can be the cycle in which the lookup is in its compare stage
(edge 6 to 7). The sub-bank checks that stage against the location write too,
so such a hit answers RETRY and its corrected word is never taken into the
buffer.

Flow control
~~~~~~~~~~~~

Neither the slice pipeline nor the response path stalls, so room is reserved
before a lookup is accepted:

* A core port sends a request to the crossbar only when its response buffer
  has a free slot, and the slot stays reserved until the core takes the
  answer. The slot is taken when the request leaves the port's request queue
  for the crossbar (edge 2), not when it is accepted (edge 0). It is freed when
  the core takes a hit's answer at edge 11 and can be taken again at edge 12, a
  loop of 10 cycles, so the buffer's 10 slots carry one lookup per cycle.
  Reserving at acceptance would make the loop 12 cycles, and a core would
  reach only 10/12 lookups per cycle (6.67 for the block), below the goal of
  7.95.
* The request crossbar sends sub-bank ``b`` a lookup only with one of 16
  credits. A credit is taken when the lookup is sent and returned when its
  answer leaves the top's response queue ``b``. An uncontended credit comes back
  after about 9 cycles, so 16 credits keep a sub-bank busy every cycle, and the
  16-entry response queue can always take what the slice sends. The crossbar
  holds up to two lookups per sub-bank in its output buffer, so its arbiter
  works from a registered room flag and the slice's ``lookup_ready`` only
  selects the buffer's next word.
* Each sub-bank's miss queue has 16 entries, as many as the credits, so a miss
  always finds a free entry.

Each core port has an input register in front of a three-word request queue,
so its registered ``req_ready`` can stay high while the crossbar takes one
request per cycle, and a request that waits for a slot or a grant holds the
port's queue, not the core. The word in the input register counts as one of
the queue's three.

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
and no entry already matches the waiting request. A fill that may not be cached
answers RETRY, and a faulting fill answers FAULT. Answers that the miss queue
is still giving out when a matching invalidation arrives, or a block of the
fill's ppn, turn into RETRY. A lookup that hit the entry that a fill replaces
answers RETRY. A 2 MB fill ignores the command's injection bits.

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

A command that needs a sub-bank's SRAM port goes through the sub-bank's own
stations, as a lookup does, and the slice keeps lookups out of the cycles it
needs by lowering ``lookup_ready`` two edges ahead. Because ``lookup_ready`` is
a register, the slice lowers it for one cycle in both sub-banks whenever a
command arrives, before the command is decoded. A location invalidation
writes its way in the cycle after it enters the slice, without a read. A
lookup that entered the slice at the same edge would read in that cycle, so it
waits one cycle in the slice input register. A page invalidation and a fill
read two edges after they enter, so a lookup taken at the same edge goes on at
its normal stations, and answers RETRY if it hit an entry that the command then
writes.

Page invalidation
~~~~~~~~~~~~~~~~~

A page invalidation is broadcast to all four slices, because a 2 MB page can
have a copy in each. Every slice probes set ``vpn[7:0]`` of its sub-bank
``h[2]``. It reads, corrects and compares all four ways, and writes every
matching way invalid in one cycle (each way is its own macro). Only the slice
``h[1:0]`` can hold the 4 KB entry, so the tags match nowhere else, but every
slice also writes invalid any way of that set whose tag word is uncorrectable,
since that way may have held the page. Every slice also clears its matching
large-page entries. When nothing contends the acknowledge leaves after edge
9, or after edge 12 when answers wait at the top as the slices acknowledge
(rule 6 under Races). The testbench measures 9 cycles in ``test=latency``,
where no answer waits.

.. table:: Stations of a page invalidation

   ====  =====================================  ===============
   Edge  Station                                Place
   ====  =====================================  ===============
   0     shootdown input register               top, west end
   1     decode, per-slice command              sequencer
   2     slice input, ``lookup_ready`` lowered  slice
   3     sub-bank input stage                   slice
   4     set read                               slice
   5     raw words, syndromes                   slice
   6     corrected words, compare               slice
   7     entry write, slice acknowledge         slice
   8     collection of four acknowledges        sequencer
   9     ``sd_ack_valid`` high                  top, west end
   ====  =====================================  ===============

Block and remove
~~~~~~~~~~~~~~~~

A block or remove names a physical page. The sequencer reads one reverse set,
compares its 16 ways, removes the matching reverse entries and sends a
location invalidation (``MAINT_INV_LOCATION``) to the forward location of each.
The commands to different slices leave in the same cycle, from a command
register for each slice, and a second copy in one slice follows a cycle later.
The slice writes that way invalid without reading it, sends no removal report,
and acknowledges two edges after the command enters. The block's ``removed``
count is the number of reverse entries found. With one copy per slice the
acknowledge leaves after edge 8 (measured in ``test=latency``), or after edge
11 when answers wait at the top as the slices acknowledge.

.. table:: Stations of a block

   ====  =====================================  ===============
   Edge  Station                                Place
   ====  =====================================  ===============
   0     shootdown input register               top, west end
   1     decode, reverse-set read               reverse index
   2     16-way compare                         reverse index
   3     per-slice command                      sequencer
   4     slice input                            slice
   5     entry write                            slice
   6     slice acknowledge                      slice
   7     collection                             sequencer
   8     ``sd_ack_valid`` high                  top, west end
   ====  =====================================  ===============

A write without a read trusts the reverse index, and the protocol models
showed that a reverse location can be stale. Take page A in one way of a set,
then page B filled into the same way, which evicts A. If a block of A reads the
reverse set before the sequencer has taken A's removal report and B's write
report, it finds A's old location and invalidates B there. B's write report is
still taken, so B's reverse entry stays although B is gone. The consequences
are these:

* Another page's entry may be invalidated once, and that page misses and walks
  again.
* A stale reverse entry may stay until its location is filled with that page
  again, its page is blocked, or it is evicted.
* No copy of a blocked page survives the acknowledge, because every enclave
  entry can still be found (by its reverse entry, a write report on its way, a
  held victim or a location invalidation already sent) and a stale entry only
  adds invalidations.

The proofs and their present status are in *Fill, invalidation and block
protocol*, sections Stale reverse entries and Models. A read before the write
would avoid the stale hit, but it would add the stations of a probe and push
the acknowledge to edge 11.

ASID, enclave and global sweeps read all 256 sets of one sub-bank, then of the
other, and the whole large-page array, in each slice, between lookups. They
take about 3,070 cycles. A fill taken meanwhile waits in its slice until the
sweep there has ended, so every miss waits that long. The sweeps have no
latency bound, and they are acknowledged with ``removed`` 0.

Reverse index
~~~~~~~~~~~~~

Only the sequencer writes the reverse index. A report that an enclave page was
written inserts its entry, a report that an enclave entry was removed (by
eviction, a page invalidation or a sweep) removes the reverse entry with that
tag and location, and a block removes the entries of its own page. A location
invalidation sends no report.

When the reverse set is full, the new entry overwrites the victim way at once.
The victim's ppn and location move to the fill's entry in the in-flight fill
table, where blocks still see it, and the sequencer sends ``MAINT_INV_LOCATION``
for it as soon as the victim's slice has a credit. The table entry is freed when
that command is acknowledged. The report path therefore never waits for a
credit, which could otherwise wait for an acknowledge behind the write report
on the same channel. On the maintenance channels shootdown commands go
first, victims next and fills last.

The engine reads all 16 ways of a set at one edge, compares them at the next
and writes at the third. The write cycle picks the ways from registered
vectors, because the compare cycle is filled by the memory access and the
compare. The memories' controls (enable, write enable, address and write data)
are driven per group of four ways (ways 0 to 3, 4 to 7, 8 to 11 and 12 to 15),
and each group has its own copies of the registers that decide them. A copy is
loaded at the same edge as its original, so no cycle is added, and it can be
placed beside its group instead of at one end of the 206 um row. With a single
set of these registers, two paths into way 9 missed setup at SS by 12.2 ps
and 10.6 ps in top_route_06, which the record top_place_09 explains.

.. table:: Registers copied per group of ways

   =============  ===================================  ===================================
   Module         Copy (one per group)                 Original
   =============  ===================================  ===================================
   sequencer      ``block_decode_group``               ``sd_state == SD_DECODE && sd_block``
   sequencer      ``block_pending_group``              ``block_pending``
   sequencer      ``block_remembered_group``           ``block_remembered``
   sequencer      ``remembered_full_group``            ``remembered_valid == '1``
   reverse index  ``state_group``                      ``state``
   reverse index  ``sweeping_group``                   ``sweeping``
   reverse index  ``write_insert_group``               ``write_insert``
   reverse index  ``own_way_group``                    ``own_way``
   reverse index  ``empty_way_group``                  ``empty_way``
   =============  ===================================  ===================================

The sequencer sends one ``block_ready`` bit per group, the part of
``lookup_start`` that is its own, and each group adds its copy of the engine's
idle state. Assertions in both modules check that the copies agree with the
originals in every cycle. The copies add 160 registers to the top.

Races
-----

The message protocol between the sequencer, the slices and the reverse index is
closed by the rules below. Each rule is covered by one of the two protocol
models (``model/stlb_messages.m`` for the messages, ``model/stlb_pipeline.m``
for the slice pipeline cycle by cycle), and every counterexample they gave
became a directed case in ``test=race_invalidate``, ``test=race_block`` or
``test=race_merge``. An answer leaves the slice at the edge that loads it into
the slice output register.

#. Fill writes and invalidations reach a slice over one ordered channel, so an
   invalidation sent after a fill always sees the fill's entry.
#. Every enclave fill takes an entry of the in-flight fill table when it is
   sent, and keeps it until its slice has acknowledged it, its reverse insert is
   done and any reverse victim it pushed out has been invalidated. A block
   waits until the table holds no such fill of its page and no victim of it,
   and until no victim is on its way from the reverse index to the table. By
   then every copy that earlier fills wrote has a reverse entry or has been
   invalidated, and the block reads the reverse set.
#. A block is remembered from its first reverse read until every walk that was
   outstanding at that moment has sent its fill, and every fill of that page
   meanwhile is sent with caching forbidden and answers RETRY. Up to four
   pages are remembered. They share one snapshot of outstanding walks and are
   forgotten together. While four are remembered the shootdown port takes no
   request of any kind.
#. Every page invalidation and sweep marks the matching miss-queue entries when
   it enters the slice: a page invalidation every entry with the same
   ``vpn[35:9]`` (any ASID, because the page may turn out to be global), an ASID
   or enclave sweep the entries of that ASID or eid, a global sweep all. A
   marked entry's fill is not cached and answers RETRY, and new lookups do not
   link to a marked entry. A location invalidation marks nothing, but fill
   answers of its ppn that the miss queue is giving out at that moment turn
   into RETRY.
#. A lookup whose answer would come from a 4 KB way or large-page entry that a
   fill, invalidation or sweep writes after the lookup read it, and before its
   answer leaves the slice, answers RETRY. Corrected-word write-backs do not
   count as writes here.
#. When every slice has acknowledged a shootdown's commands, the sequencer
   checks whether any answer was waiting in the top's response queues and core
   response buffers in the cycle before. If one was, it marks the answers that
   were waiting in that cycle and holds the acknowledge until they have been
   taken. Every answer carries its age in the top, counted in edges up to
   three, and the strobe, which reaches the queues two edges after that cycle,
   marks the answers that are at least three edges old. Answers that entered the top
   later left their slice after the writes, so rule 5 covers them.
   These include every answer that left a slice before the writes, because
   the last slice report reaches the sequencer at least one cycle after such
   an answer has entered the top. The waiting and marked flags come from
   queues and buffers all along the band, so each is registered in its queue
   and again in the sequencer, which sees the marks two cycles after the
   strobe. For the page invalidation the answers left by edge 6, and an
   uncontended core has taken them by edge 9, so the acknowledge rises after
   edge 12 at the latest, within the bound of 12 cycles.
#. A corrected-word write-back is dropped when its set and way was written
   since it was read, or is written in the same cycle.
#. Cores must take answers without waiting for a shootdown acknowledge. Rule 6
   would otherwise deadlock a core that holds ``rsp_ready`` low until its
   shootdown is acknowledged.

Rules 5 and 6 together close the gap between the write and the acknowledge.
Counted from the shootdown handshake, a page invalidation reads its set at edge
4 and writes it at edge 7. A lookup whose read reaches the macros at edge 3, 5
or 6 reads the old word and would leave the slice at edge 7, 9 or 10, at or
after the write. Rule 5 turns it into RETRY. No lookup reads at edge 4 or 7,
because ``lookup_ready`` was low two edges before, and a lookup that read at
edge 2 or earlier leaves by edge 6, so rule 6 waits for it. A block has the
same gap with its write at edge 5.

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
independently of the gate, by its own copy of the reset register (below), and
two marks are never less than two ``clk`` cycles apart, also when a reset
starts or ends. While the registered reset is low the gate passes every
``clk`` edge, so the AXI domain takes its reset, but the master outside sees no
mark and is never clocked faster than 1.800 ns.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Every memory's clock passes a clock gate of its own, ``u_clock_gate`` in
each ``stlb_sram_*`` wrapper, whose enable is the memory's chip enable, from
the same registers. A memory therefore sees a rising edge only in a cycle in
which it is read or written. The memory views charge their access energy on
every clock edge, with no condition on the chip enable, and the workload
reads the reverse-index ways only during the sweep after reset, so the gates
take the top's memories from 49.9 to 5.6 mW and each slice's from 53.1 to
47.6 mW (record top_power_02). ``test_mode`` holds every memory gate open in
``shift`` and ``capture``, so the memories are clocked there as before.
Without an edge a memory's read data holds the last word read; the design
reads a memory's data only in the cycle after it read that memory, as before.

In the layout each gate stands beside its memory's clock pin as the
low-threshold four-times gate, and the memory's own buffer on the register
tree drives the gate. The tree builder's script chooses that buffer's tap so
that the memory's clock pin, behind the gate, meets the mean register arrival
(section Floorplan and *Naas-STLB integration notes*, section Clock). The
gate's enable is timed by the gate's setup and hold checks at its clock pin.

Resets
~~~~~~

Both resets are synchronous and active low. Their effect at the ports, edge
by edge, is in the *Naas-STLB interface specification*, section Resets.

``rst_n`` resets the whole block, both domains. The top registers it once at
the west edge before it reaches any logic: one register feeds the top's logic,
the clock divider and the AXI domain, one more feeds each slice, and further
copies gate the handshake outputs and ``axi_clk_phase``. Every register inside
therefore takes its reset one edge after the pin's level, at each edge from
``e0 + 1`` to ``r``, where ``e0`` is the first edge that samples ``rst_n`` low
and ``r`` the first that samples it high again. The gated outputs are low
already after ``e0``, so the ports look as if the whole block were reset there.
We added the register because the pin could not reach every flop across the
band within one cycle (in top_place_02 to top_place_06 the ``rst_n`` paths
missed by up to 198 ps). From the register each net has a whole cycle.

After release every sub-bank writes its 256 tag sets invalid, and its
pseudo-LRU bits 0, and the sequencer its 256 reverse sets, in 256 cycles. The
core, walker and shootdown ports stay not ready until both sweeps end, and as
built they rise after edge ``r + 259``, which includes the reset register's
edge and the registered done flags. Data words are not swept, because a data
word is only read behind a valid tag.

``s_axi_aresetn`` resets the AXI slave and the register file only. Lookups,
fills and shootdowns go on.

The minimum lengths follow from what each reset has to clear:

* ``rst_n``, 4 ``clk`` cycles. The divider's gate is forced open by the same
  registered reset that resets the AXI domain, so the AXI domain gets an edge,
  and its reset, at every edge at which the ``clk`` domain takes its own. One
  low cycle at the pin is therefore enough to clear every register, one edge
  later. A second register stage for the AXI domain alone, or one in front of
  the gate's force alone, would make the two windows overlap by one edge less,
  so a layout that moved them apart would need two cycles. We specify 4 to keep
  a factor of two over that.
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
``8k+7`` and the top on bits 32 to 39. Each slice chain passes one register of
the top on its way in and one on its way out (``g_scan[k].u_scan_stage_in`` and
``u_scan_stage_out``), so at the top ports it is two flops longer than inside
the slice. We added these registers because a slice's scan pins, wired
straight to a die port 460 um away, missed the port budget by 250 to 291 ps
(top_place_02 to top_place_06). They have no reset and belong to none of the
top's own chains. The top's chains are stitched in layout, so the RTL ties
``scan_out[39:32]`` to 0. Every inferred clock gate takes ``scan_en`` as its
test enable. The stitch ends every chain of both levels on an AND with
``test_mode``, so that ``scan_out`` is 0 outside the test modes, as the RTL's
tie gives, and no chain's last flop (often one without reset) shows an unknown
value at the ports after reset. This is the only use of ``test_mode`` in the
slice.

Hierarchy
---------

.. table:: Units

   =====  =============================  =============================================================
   Level  Instance                       Contents
   =====  =============================  =============================================================
   top    ``u_core_port0..7``            input register, bank hash, 3-word request queue, 10-entry response buffer
   top    ``u_request_xbar``             8 cores to 8 sub-banks, round-robin and 2-word buffer per sub-bank, credits
   top    ``u_response_xbar``            16-entry queue per sub-bank, round-robin per core
   top    ``u_sequencer``                walker arbiter, fill routing, shootdowns, fill table, blocks
   top    ``u_reverse_index``            ``g_way[0..15].u_ram`` (``stlb_sram_256x34``)
   top    ``u_registers``                AXI4-Lite slave and register file on ``axi_clk``
   top    ``u_clock_divider``            toggle register and clock gate
   top    ``g_scan[0..3]``               ``u_scan_stage_in`` and ``u_scan_stage_out``, 8 bits each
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
* Maintenance: a 64-bit command word and a valid for each slice, from a
  command register of its own in the sequencer. A slice always takes a command into its 4-entry FIFO, and the
  sequencer keeps at most 4 commands per slice without their acknowledge. The
  reports come back in order on a valid/ready channel.

The error-injection mask reaches the slices from a 64-bit copy on the ``clk``
side of the register file. The copy follows the mask register while no
injected fill is on its way, and from the edge at which a fill takes the
injection it holds until that fill is acknowledged, because its slice may
write the word thousands of cycles later, behind a sweep. The sequencer gives
no injection to another fill meanwhile. The east slices take the mask from a
second pair of registers, loaded in the same cycles and placed beside their
pins. The slice also sends its correction and error events and its
``init_done``.

Floorplan
---------

The floorplan follows the data flow. Its numbers are derived in the next
section, with the figures that the layout runs measured. Two slices sit north and two south of a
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
slices' lookup pins, so no east-slice lookup wire crosses it. The two pin
channels at the east end (ways 12 and 13, 14 and 15) and a 2.7 um strip east
of the row have no rows, so that crossbar logic stays out of them and the
wires over the last memories can come down east of the row (top_route_07).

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
   sub-bank 0, data ways 2 and 3  MY           1.080    38.016 and 81.12
   sub-bank 0, data ways 0 and 1  MY           15.010   38.016 and 81.12
   sub-bank 0, tag ways 2 and 3   MY           28.940   38.016 and 81.12
   sub-bank 0, tag ways 0 and 1   MY           50.660   38.016 and 81.12
   sub-bank 1, tag ways 0 and 1   R0           134.796  38.016 and 81.12
   sub-bank 1, tag ways 2 and 3   R0           156.516  38.016 and 81.12
   sub-bank 1, data ways 0 and 1  R0           178.236  38.016 and 81.12
   sub-bank 1, data ways 2 and 3  R0           192.166  38.016 and 81.12
   large-page data                R0           75.6     40.512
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

The sizes were first estimated from cell counts, macro sizes and track
arithmetic. Synthesis and the slice and top placements have since measured
most of them, and each measured figure below names the run record in
``runs/`` that made it. The synthesized netlists are of the RTL of 20:50
(top) and 20:54 (slice). The reset, scan and core input registers added later
have not been synthesized or placed yet.

Macros
~~~~~~

The macro LEFs give ``fakeram_256x64`` 16.72 by 42.0 um, ``fakeram7_256x34``
8.93 by 42.0 um and ``fakeram_32x46`` 6.08 by 11.2 um. Each has every signal
pin on its left edge on M4 and obstructions on M1 to M4 only, so M5 and above
pass over it. A slice has 8 of the first, 8 of the second and one of the
third, and the top 16 of the second, 84 in all.

Cell area
~~~~~~~~~

We estimated from the library LEF sizes (``DFFHQNx1`` 0.292 um², the scan flop
``SDFHx1`` 0.365 um², ``NAND2xp5`` 0.058 um², ``XOR2xp5`` 0.131 um²) with a mean
of 0.080 um² for combinational cells and 0.365 um² for every flop. Synthesis
reports the area of every cell, so the standard-cell area is its total less
the macros' Liberty area.

.. table:: Cell area, estimate and synthesis

   =======================  ==========  =============  ====================
   Figure                   Estimate    Synthesis      Run
   =======================  ==========  =============  ====================
   slice cells              62,000      45,075         slice_place_05
   slice registers          10,300      10,515         slice_place_05
   slice clock gates        n/a         1,517          slice_place_05
   slice cell area (um²)    7,960       6,970          slice_place_05
   slice mean cell (um²)    0.128       0.155          slice_place_05
   top cells                30,000      42,775         top_place_06
   top registers            12,900      15,667         top_place_06
   top clock gates          n/a         2,419          top_place_06
   top cell area (um²)      6,070       7,820          top_place_06
   top mean cell (um²)      0.202       0.183          top_place_06
   =======================  ==========  =============  ====================

The slice total of 15,459.7 um² includes 8,489.5 um² of macros, and the top
total of 80,323.1 um² includes 5,847.7 um² of reverse-index macros and
66,655.7 um² for the four slices. The slice has about the flops we estimated
but far less other logic, so its mean cell is larger than estimated, and the
flops alone take 3,068 um². Both netlists are from before the scan swap,
which puts a larger scan flop in place of every flop. Placed, with scan flops,
stitched chains, port buffers and repair, the slice holds 50,959 cells
(slice_place_07) and the top 71,118 (top_place_06), 274,954 for the whole
block.

Slice outline
~~~~~~~~~~~~~

A sub-bank's macro block is 69.54 um wide (1.08 edge, 8.93 + 5.0 + 8.93 + 5.0
+ 16.72 + 5.0 + 16.72, 2.16 halo) and 88.32 um high (1.08 + 42.0 + 1.08 + 42.0
+ 2.16). With the large-page macro and its halo the macros take 12,445 um². At
63% starting utilization the estimated 7,960 um² of cells needed 12,630 um²
more, so a slice needed at least 25,080 um².

With the band fixed by its track count (below), the die keeps 1.25:1 when
``2W + 14.712 = 1.25 (2H + 86.40)``, where the constants are the centre channel
and the die margins of 2.16 um. Solving with ``W x H >= 25,080`` on the row grid
gives a slice of 202.176 by 124.200 um (25,110.26 um²) and a die of 419.064 by
334.800 um. The slice is wide and low so that the tall band does not spoil the
aspect ratio.

The slice was placed on that outline. Its floorplan (slice_place_05, whose
netlist runs 06 and 07 placed again) reports 15,657 um² of instances, macros
at their LEF size, in a core of 24,410 um², that is 64.1% utilization. The
standard cells alone fill 55% of the 12,665 um² beside the macro blocks,
against the 63% we planned, which leaves room for the scan flops and repair.
After them the slice is at 69% of its core, met timing at placement with
+14.5 ps and had no congested routing cell (slice_place_07).

Die
~~~

The die is 419.064 by 334.800 um, 140,302.6272 um², with an aspect ratio of
1.252:1. top_place_06 placed the top at full size on this outline, with the
band from y = 126.36 to 208.44 um and the reverse-index row from x = 12.96 to
219.40 um. This outline, 140,302.6 um², is frozen with the RTL (below) and
is the goal on the die area.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 08d4269, after the timing round at the top, the
large-page replacement fix that the testbench found and the routed layouts of
both levels. The outline above follows from the slices of that RTL: a slice of
202.176 by 124.200 um holds its cells at 63.7% starting utilization
(flow/check_cells.py on the routed slice of the freeze), the channel between
the west and east slices is 10.392 um, and the die is 419.064 by 334.800 um
(1.252:1), 140,302.6 um². From here on an RTL change needs its reason from a
report, a review or a failing test, given in its commit.

Two such changes followed. The routed top of the frozen RTL (top_route_06)
missed setup on two paths into reverse-index way 9, so each group of four ways
now has its own copies of the registers that drive its memories (section
Reverse index, record top_place_09). The flat timing of top_route_24 put the
east slices' injection-mask pins up to 552.7 ps from their one register,
against a 450 ps budget, so the register file keeps an east copy of the mask,
loaded in the same cycle (section Slice ports, record top_route_25). The
slice's RTL and every port stay as frozen, and the outline is unchanged.

A third change, after release 1.4, is for power: the sign-off's power report
of release 1.4 put 49.9 mW of the top's 104.4 mW and 53.1 mW of each slice's
94.3 mW in the memories, charged on every clock edge whether a memory is
enabled or not. Every memory's clock now passes a clock gate enabled by its
chip enable (section Memory clock gates, record top_power_02). The ports, the
pins and the outline are unchanged.

Three faults that directed tests showed at the top's ports were mended after
that (record top_signoff_11). A shootdown marks only the answers that waited
before its last slice acknowledge (section Races, rule 6), and a block sends
its location invalidations to all slices in one cycle (section Block and
remove). A hit updates the pseudo-LRU bits from the compare stage, as a fill
does, so that the two never meet on the write port (section Replacement), and
the injection mask is held until the injected fill
is written (section Slice ports). The slice's ports and pins and the outline
are unchanged.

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
band is 82.08 um (152 pairs of rows). The strips beside the row also have M2
and M4, which we kept as margin. East of the row the band is not critical:
there M2 to M7 are all free, about 2,400 usable tracks against some 920 wires
through the crossbars.

Before the maintenance payload was made one shared bus, each slice had its own
64-bit command bus, and the same cut carried 192 more wires (1,144) and needed
98.5 um.

The placed top measured the cut from its global route (top_place_06). At the
row's east end, x = 218.4 um, 1,694 wires cross the band:

.. table:: Wires across the row end, x = 218.4 um (top_place_06)

   =====  =====  ==============  ===
   Layer  Wires  Usable tracks   Use
   =====  =====  ==============  ===
   M2     479    1,113           43%
   M4     502    835             60%
   M6     713    1,190           60%
   all    1,694
   =====  =====  ==============  ===

The global route has no congested routing cell. Our count of 952 was low for
two reasons. It took only the port-to-port groups of the table above, while
the local nets of the cells in the strips beside the row also cross the cut
(top_place_01 first showed this). And it put every wire on M6, where the
router spreads them over M2, M4 and M6 and so uses the margin that we kept in
the strips. M6 alone carries 713, fewer than we counted for it, so the 82.08 um
band holds. The earlier top runs gave 1,295 to 1,859 wires at the same cut,
depending on where the request queues and the scan chains were placed
(top_place_01 to top_place_05).

Rent's rule
~~~~~~~~~~~

Rent's rule, ``T = t B^p``, relates a block's terminals ``T`` to its cells
``B`` (*A New Design Methodology Based on System-Level Interconnect
Prediction*, Section III). With ``t = 3.5`` terminals per cell (a NAND2 has 3,
a scan flop 5) the slice's 45,075 synthesized cells (slice_place_05) give 435
pins at ``p = 0.45``, 743 at 0.5 and 1,270 at 0.55. The port list has 528,
which is ``p = 0.47``, low for logic and usual for a block whose cells mostly
serve its own memories. The same section notes that large partitions fall
below the line (region II), which fits a slice whose interface is fixed by the
architecture. We use the estimate at ``p = 0.5`` as the pin edge's capacity
target: at 0.144 um the edge holds 1,400 pins, so 743 fit without moving the
zones.

For the band, the west half of the synthesized design (111,538 cells) gives
``t B^p`` = 734 terminals at ``p = 0.46`` and 1,169 at 0.5, less the 275 west
die pins, so 459 to 894 wires across the middle. Our count of 952 lies just
above that range, since all lookups meet at crossbars east of the middle. The
measured 1,694 is far above it, because a cut through the band's cell strips
is no partition boundary, and the rule does not count the local nets of the
strips. The band is sized from the count and the measured route, not from the
rule.

The centre channel carries no slice-to-slice wires, because slices do not talk
to each other and have no pins on those edges, so Rent's rule gives it nothing
to carry. Its width, 10.392 um, is set by the die grid and stays within the
specification's 12 um.

Budgets
-------

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail. The top's grid, from the bumps (sources
on M9) down to the slices' M6 strap pins and the band's cells, may drop 2.5%.
Each slice, from its M6 pins to its cells and macros, may drop 0.5%. Sign-off
measures the drop at TT with the workload's power and judges it as a share of
the TT supply, 0.70 V: 17.5 mV for the top and 3.5 mV for a slice. Against
the slow corner's 0.63 V the same shares are 15.75 mV and 3.15 mV, and the
top's 16.1 mV of top_signoff_03 would be 2.56%; no drop was computed at SS. The estimated macro load is 20.4 mW per slice
(32.4 mA) and 16.0 mW at the top.

The slice's grid has M6 pin straps every 5.4 um, M5 straps every 2.7 um over
the logic, and M5 straps every 0.864 um over the large-page macro, which
draws 5 mA on 6 um of supply bars (slice_power_01). The sign-off command's
static analysis of the routed slice, at the macro power that the limits give
on top of the macros' own Liberty power, found a worst drop of 2.27 mV (0.32%)
at 94.3 mW (slice_signoff_01), within the slice's share. The top's grid is
fed at 40 bumps a rail on M9 (``flow/top/power_sources.py``), at every strap
of the bump's net under its pad. The slices draw about 3.7 W/mm2, so M8 and M9
are as dense as their rules allow (1.7 um straps every 2.7 um on M8, 1.92 um
every 3.0 um on M9). The drop check draws each slice's current from its M6
pins at the slice's vertical centerline, so an M7 strap of each net stands
within 0.4 um of that line, and the gaps between the M8 straps are centred on
the slices' M6 pin pairs (top_power_01). The top's drop comes from its whole
sign-off run.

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
from the port.

A slice's sinks spread over 77 ps at SS inside it (its memories from 175 ps
after its pin, its flops up to 252 ps), and the top cannot change that. The
top therefore aims to put its own sinks inside each slice's window. After the
tree is built, each slice pin gets a strong driver of its own and delay
buffers ahead of it, until the middle of the slice's window, read from its
timing view, meets the middle of the top registers' window. The
reverse-index macros that their taps leave early get the same delay buffers,
up to the mean register arrival. In top_clock_01 this put the slice pins at
238 to 246 ps after routing and the flat skew at 85.2 ps at SS (48.1 ps at
FF), with an insertion delay of 498.3 ps. The top flops spread over 56 ps at
SS, inside the slices' window. A later slice pin takes hold margin from the
top-to-slice inputs, which the top's hold repair restores from the slice's
views (8.0 ps left in flat timing at FF).

Slice ports
~~~~~~~~~~~

Every slice port is registered on both sides, so each port path has one
``clk`` cycle less 25 ps of uncertainty, 875 ps, split between the top and the
slice. Budgets count from the mean clock arrival at the registers of the slice
instance. The top's share includes its launching register or its capturing
logic and setup, and the slice's share its own.

The budgets come from the flat timing of the four placed instances. The
top's side of a port path is what the top uses of it: for an input, from the
slice's mean clock arrival to the latest arrival at the slice pin, and for an
output, from the pin to the top's capturing register. For each port group the
top's setup share is the worst top side over every pin and instance at SS,
plus 25 ps, rounded up to 5 ps, and the slice has the rest of the 875 ps. The
25 ps is left for the top's next placement, which moves the top's registers
against the slices' clock. It equals the setup uncertainty and is a choice,
not a measurement. The first budgets were taken from the routed top of
top_route_06 with the slice of slice_signoff_01 (run slice_route_03). The
groups that the top of top_route_24 exceeded were taken again from that run's
flat timing (slice_route_05): ``lookup_ready``, ``walk_ready`` and
``scan_in``, and every input hold budget.

Hold budgets come from the fast corner in the same way: the least top side at
FF, less 15 ps, rounded down to 5 ps. An input's top side is the earliest
arrival at the pin after the slice's mean clock, and an output's is how long
the top's capturing register needs the old value to stay. Where the top's
capturing registers are clocked later than the slice's, that need exceeds the
mean clock arrival, and the output's budget (the ``-min`` output delay) is
negative. The slice's own hold repair then delays the output. For example,
the scan stage after ``u_slice2/scan_out[0]`` needed the bit to stay 45.7 ps
past the slice's mean clock arrival at FF in top_route_06. A budget of 0
holds it for the 8 ps of hold uncertainty only, so its top side was -37.7 ps
and ``scan_out`` has a hold budget of -55 ps.

.. table:: Slice port budgets in ``func`` (ps); the worst top side of the run the budget was taken from, and that of top_route_25

   ==============================================  ===  ================  ============  =====  =====  =====  =============
   Port group                                      Dir  Worst top side    Run           Top    Slice  Hold   top_route_25
   ==============================================  ===  ================  ============  =====  =====  =====  =============
   ``lookup_valid``, ``lookup_data``               in   365.8, u_slice3   top_route_06  395    480    0      349.8
   ``lookup_ready``                                out  522.1, u_slice3   top_route_24  550    325    -10    485.3
   ``response_valid``, ``response_data``           out  625.8, u_slice0   top_route_06  655    220    -30    593.9
   ``walk_valid``, ``walk_data``                   out  586.9, u_slice1   top_route_06  615    260    -40    577.7
   ``walk_ready``                                  in   573.6, u_slice1   top_route_24  600    275    10     565.7
   ``maint_valid``, ``maint_data``                 in   see below         n/a           450    425    -5     312.6
   ``report_ready``                                in   483.6, u_slice3   top_route_24  520    355    -5     485.0
   ``inject_mask``                                 in   see below         n/a           500    375    -5     439.5
   ``report_valid``, ``report_data``               out  585.3, u_slice3   top_route_06  615    260    -40    572.0
   ``event_corrected``, ``event_uncorrectable``,   out  524.3, u_slice3   top_route_06  550    325    -30    506.4
   ``init_done``
   ``rst_n``                                       in   230.9, u_slice1   top_route_06  260    615    5      180.3
   ``scan_in``, ``scan_en``, ``test_mode``         in   606.9, u_slice1   top_route_24  630    245    0      587.3
   ``scan_out``                                    out  n/a               n/a           605    270    -55    n/a
   ==============================================  ===  ================  ============  =====  =====  =====  =============

.. table:: Least top side of the inputs at FF (ps), top_route_24, from which the input hold budgets are taken

   ============================================  ========  ==========  ======
   Port group                                    Top side  Instance    Budget
   ============================================  ========  ==========  ======
   ``lookup_valid``, ``lookup_data``             14.9      u_slice0    0
   ``walk_ready``                                29.2      u_slice0    10
   maintenance, ``report_ready``, masks          13.4      u_slice2    -5
   ``rst_n``                                     20.4      u_slice2    5
   ``scan_in``                                   15.7      u_slice2    0
   ============================================  ========  ==========  ======

The output hold budgets keep the values of slice_route_03, which the top of
top_route_24 stays within.

The maintenance commands are the exception. The command decode from
``maint_data`` into the command FIFO's count and the clock-gate enables takes
420 ps inside the slice, ten levels of logic that repair cannot shorten, so
``maint_valid`` and ``maint_data`` keep the first budget of 450 ps and the top
must fit its side into it. From the sequencer at the west end the east
slices' pins saw up to 533.6 ps (top_route_24). The top therefore keeps the
east slices' command registers and valid bits, with the east copies of the
injection mask, in a placement guide between the east slices'
pins (top_route_25), which brings the worst top side of the group to 312.6 ps,
now in ``u_slice0``. ``report_ready`` and the injection masks need only 336
and 352 ps inside the slice (slice_route_05b), so they have groups of their
own: 520 ps for ``report_ready`` (its worst top side in top_route_24 plus
36 ps) and 500 ps for the masks (25 ps over the 474.9 ps that the west copy
reached in top_route_25b), which leave the slice 19 and 23 ps more than it
used.

``scan_en`` and ``test_mode`` are constant in every mode, and ``scan_out`` is
held at 0 in ``func``. ``scan_in`` is timed in ``func`` too, and its top side
there is the long scan wiring between the slices. In ``shift`` and ``capture``
every group has 4.0 ns of the 10.0 ns cycle for the top, and the same hold
budgets as in ``func``.

On these budgets the flat check of slice_route_05 with top_route_25 finds no
slice pin over its budget in any instance, for setup at SS or hold at FF, and
every flat path meets (setup +33.2 ps, ``func`` hold +4.6 ps). The same holds
for release 1.4, the top of top_route_26 with the same slice, signed off as
top_signoff_08 (setup +33.5 ps, hold +4.4 ps in ``func`` and +3.4 ps in
``shift`` and ``capture``).

The runs behind the figures in this specification have their records, with
the lines of their reports, in ``runs/``.

Open items
----------

These are still open between the RTL, the models and the layout. Where the
RTL and a model differ, the specification follows the RTL until the owners
settle it.

#. A tag or data injection is given to the next 4 KB fill that the sequencer
   sends with caching allowed. When the slice then writes nothing (the miss
   entry was marked, or an entry already matched), no word is injected and
   ``STATUS.inject_armed`` still falls. The interface specification states
   this. The reference model keeps the injection armed in that case.
#. The reference model writes an uncorrectable tag word invalid only in a
   global sweep. The RTL does so in every page invalidation and every sweep
   that reads the word, which the interface specification follows.
#. The sweeps take about 3,070 cycles, so every miss in the block waits that
   long. The specification sets no bound.
#. The message model has not finished a run with two shootdowns, so a block
   after a block and a block that meets a stale entry left by an earlier one
   are unchecked there (*Fill, invalidation and block protocol*, section
   Models).
#. Section Races (rule 2) says that a block waits until the fill table holds
   no fill of its page. The *Fill, invalidation and block protocol*, section
   Blocks, step 2, describes the shorter wait that the RTL has. The only
   effect at the ports is the cycle of the block's acknowledge, and the
   bench does not tell the two apart (top_mutants_03, survivor 1).
#. The *Naas-STLB interface specification*, section Slice boundary, does
   not say what a fill command does when it names no waiting lookup, nor
   that the sequencer never sends one. The RTL starts the answers anyway, and the
   rule that keeps this from happening follows only from the walker port
   rules and section Misses, merging and fills (slice_mutants_01).
