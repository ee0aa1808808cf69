Fill, invalidation and block protocol
=====================================

Every change to what the block caches goes through the fill and invalidation
sequencer. It is the only unit that talks to the walker, the shootdown port and
the reverse index, and it reaches each slice over one ordered maintenance
channel. A slice executes its commands in order and answers on one ordered
report channel with ``REPORT_REMOVED``, ``REPORT_FILLED`` and ``REPORT_ACK``.
This page gives the protocol as we model-checked it, the rules that the RTL
must keep, and the directed tests that came out of the models. Where it is
more precise than the plan, this page decides.

Messages
--------

A lookup that misses takes a miss-merge queue entry, or merges with the entry
that already waits for the same ``vpn``, ``asid`` and ``eid``. A new entry sends
one walk request. The walker answers with a fill, which the sequencer sends to
the slice as ``MAINT_FILL``. An enclave fill also takes an entry in the
in-flight fill table from the moment the walker's fill is accepted until the
slice's ``REPORT_ACK`` for it has been taken.

The slice executes a fill as follows. The fill is written only when the
command has ``cache`` set, the entry has not been marked since it was
allocated, and the fill is not a fault. It is not written when a copy of the
page already exists in the set or in the large-page array (a fill never makes a
second copy). A fault fill, and a 2 MB fill with the enclave flag, answers
every waiting lookup FAULT. Otherwise the lookups are answered HIT or FAULT
by the permission checks on the fill's data when it was written or a copy
existed, and RETRY when ``cache`` was clear or the entry was marked. The reports
come in this order: ``REPORT_REMOVED`` for an evicted valid enclave entry,
``REPORT_FILLED`` for a written enclave entry, then ``REPORT_ACK``.

Every invalidation marks the matching miss-merge queue entries, so that a fill
walked from the old page table is not cached after the acknowledge:

================  ==================================  ==============================
Command           Entries invalidated                 Miss entries marked
================  ==================================  ==============================
INV_PAGE          4 KB entries of ``vpn`` (own ASID   every entry with equal
                  or global), 2 MB entries with       ``vpn[35:9]``, whatever its
                  equal ``vpn[35:9]`` (own ASID or    ASID
                  global)
INV_ASID          non-global entries of the ASID      entries of the ASID
INV_EID           entries of the enclave              entries of the enclave
INV_ALL           every entry                         every entry
INV_LOCATION      the 4 KB entry at the location, if  none
                  valid and its ``ppn`` is equal
================  ==================================  ==============================

Note that an address invalidation marks by ``vpn[35:9]`` alone. The fill of a
waiting entry can turn out to be a global page, and an invalidation from any
ASID removes global pages, so the mark can't depend on the ASID.

The reverse index is changed only by reports. ``REPORT_FILLED`` with the
enclave flag inserts an entry, and ``REPORT_REMOVED`` removes the entry with
that ``ppn`` and location. The sequencer takes reports strictly in order, so a
location that was emptied and filled again is removed before it is inserted.

Reverse-set eviction
~~~~~~~~~~~~~~~~~~~~

When ``REPORT_FILLED`` finds its reverse set full, the sequencer overwrites
the victim way with the new entry at once and keeps the victim's ``ppn`` and
location in the fill's own in-flight table entry. It then sends
``MAINT_INV_LOCATION`` for the victim as soon as the victim's slice has a
credit, and frees the table entry when both the fill and that invalidation
are acknowledged. A ``REPORT_REMOVED`` for the victim matches the held record
instead of a reverse entry. The report path therefore never waits for a
credit. If it did, it could wait for a ``REPORT_ACK`` that sits behind the
waiting ``REPORT_FILLED`` on the same report channel, and the block would
deadlock.

A ``REPORT_REMOVED`` must match exactly one reverse entry or held victim. Any
other report is a protocol error, and the model treats it as one.

Blocks
~~~~~~

A block or remove of enclave page ``P`` runs in three steps.

1. On acceptance, the sequencer clears ``cache`` in every fill of ``P`` that
   is still held in the in-flight table, notes every fill of ``P`` already sent
   with ``cache`` set, and takes the block memory: ``P`` and the set of walks
   outstanding at the walker port at that moment. Until those walks have
   returned, a fill of ``P`` from one of them is sent with ``cache`` clear.
2. It waits until every noted fill is acknowledged and every held victim of
   ``P`` has had its invalidation acknowledged. By then every copy that those
   fills wrote has a reverse entry.
3. It reads the reverse set ``ppn[7:0]``, sends ``MAINT_INV_LOCATION`` to each
   location that holds ``P``, and acknowledges when every slice has answered.
   The reverse entries go away through the ``REPORT_REMOVED`` reports that
   come back ahead of those acknowledges.

The location read from the reverse index can be stale: the entry may have
been evicted by a fill, with its ``REPORT_REMOVED`` still on the way, and the
way refilled with another page. ``MAINT_INV_LOCATION`` therefore reads the
data word and compares the ``ppn`` before it writes, and the slice takes the
``ppn`` that it reports from the word it read.

There is one block memory. A later block is not accepted until the memory
is free, which takes one walk latency at most. We rely on the walker reading
the page tables after its request handshake, and on software changing the
page tables (or blocking the page) before it issues the shootdown.

Sub-bank pipeline
-----------------

Maintenance commands use the sub-bank's SRAM port with the same stations as a
lookup. Because ``lookup_ready`` is a register, the slice lowers it two edges
before each edge at which a command needs the port, so the input stage is
empty then. Counted from the shootdown handshake, an address invalidation
runs as follows:

====  ============================================================
Edge  Station
====  ============================================================
3     slice input register, ``lookup_ready`` lowered for one cycle
5     tag and data address registered (read)
6     raw words and syndromes, ``lookup_ready`` lowered for one cycle
7     corrected words, compare
8     write
9     slice acknowledge, large-page data macro write of a large fill
10    collection at the top
11    acknowledge output
====  ============================================================

``MAINT_FILL`` and ``MAINT_INV_LOCATION`` use the same stations, so a block
with at most one copy per slice is acknowledged at edge 11 as well. Commands
of one slice do not overlap, so a command's read sees the previous command's
write.

At the write edge of an invalidation the slice turns every lookup in its
pipeline that hit the written way, or the written large-page entry, into a
RETRY. Every response already in the sub-bank's response queue or in a core
response buffer, and the one leaving the slice output register at that edge,
is marked. The acknowledge leaves only when no marked response is left, so a
core must take its responses without waiting for a shootdown acknowledge.

The large-page data macro is written at edge 9, one edge after the tag write.
A lookup that entered the slice input register at edge 6 reads that macro at
edge 8, and the macro has one port.

A corrected tag word is held in one write-back register, loaded when the
lookup's corrected words are ready, and written at an edge that neither a
lookup nor a command uses. Any fill or invalidation that writes that set and
way, at or after the edge at which the lookup read it, cancels the write-back.
A corrected word that finds the register full is not written back and is
corrected again on its next read.

Reference model
---------------

``model/stlb_reference.py`` answers the block's transactions one at a time,
without cycle timing: lookups, walk requests and fills, shootdowns, register
reads and writes, and an idle cycle that lets the write-back registers write.
A fill can also be taken in two steps (``accept_fill`` holds it in the
in-flight fill table, ``deliver_fills`` sends what is held), so that a test
can place a block between them.
Its tests are in ``tests/test_reference.py`` and run with
``python3 -m unittest discover -s tests``. The protocol cases below are
replayed from ``tests/cases/protocol_cases.json``. Every test was seen to
fail on at least one of 64 deliberately changed copies of the model, and
every changed copy failed at least one test.

The model fixes these details, which the RTL must follow:

* Pseudo-LRU is a 3-bit tree per set. Bit 0 is 1 when the victim is in ways
  2 and 3, bit 1 names the victim among ways 0 and 1, bit 2 among ways 2 and
  3. A hit or a fill points every bit on its path away from the way it used,
  and invalidations and write-backs leave the bits alone. From reset the
  victim is way 0.
* A 4 KB fill takes the lowest-numbered invalid way, else the pseudo-LRU way.
  A way whose tag word is uncorrectable counts as invalid. It is overwritten
  without a ``REPORT_REMOVED``, so its reverse entry can remain.
* A large-page fill takes the lowest-numbered invalid entry, else the entry
  that the slice's round-robin pointer names, and the pointer then moves on.
* A reverse insert takes the lowest-numbered invalid way, else the way named
  by one 4-bit pointer for the whole index, which moves on after each
  eviction.
* A lookup answers ERROR when any tag word of its set is uncorrectable, even
  with a hit in another way, and when its 4 KB hit has a data parity error.
  The large-page data has no check.
* ``COUNT_CORRECTED`` and ``COUNT_UNCORRECTABLE`` count lookups, one for each
  lookup that corrected at least one word or answered ERROR.
* A tag or data injection is taken by the next 4 KB fill that is written.
  Fault fills, fills that answer RETRY, fills that find a copy and 2 MB fills
  leave it armed. A reverse injection is taken by the next reverse insert.
  Three or more flipped bits in one tag word are outside what the code
  defines, and the model refuses them.
* ``INV_ALL`` also writes uncorrectable tag words invalid. The other
  invalidations skip them, and lookups of that set keep answering ERROR.
* The acknowledge's ``removed`` field counts forward copies (4 KB and 2 MB)
  removed in all slices, and saturates at 15.

Models
------

Both models are written for rumur, and ``make model`` builds, compiles and
runs them (see ``model/model.mk``). A verifier that finds an error, runs past
300 seconds or ends without its summary line fails the target.

``model/stlb_messages.m`` holds the messages: lookups (the read and the miss
entry allocation are separate steps), miss-merge entries with marks, the
walker, the in-flight fill table with its held victims, the ordered command
and report channels with their credits, the reverse index, the block memory
and the shootdown engine with all five operations (remove behaves as block).
The page tables carry a generation per page table entry and per enclave page,
which software raises before each shootdown. The model checks:

* no cached entry, and no HIT answer, is older than an acknowledged
  invalidation or block (DR-3, DR-4);
* no second copy of a 2 MB page in one large-page array (DR-7);
* every enclave forward entry is accounted for exactly once by a reverse
  entry, a ``REPORT_FILLED`` on its way or a held victim, less a
  ``REPORT_REMOVED`` on its way, and the reverse index is exact when no report
  or eviction is under way;
* every report matches what the sequencer expects, and every command what the
  slice expects;
* no state is stuck, and from every state a drained state can be reached.

``model/stlb_pipeline.m`` holds one sub-bank cycle by cycle: the input
register, stations 3 to 7, the registered ``lookup_ready``, one set of tag and
data ways, a large-page entry with its data macro, the write-back register,
the maintenance engine, the response queue and the core response buffer. It
checks:

* no HIT that read an entry before its invalidation is taken by the core
  after the acknowledge (DR-5, and the response case of the second review);
* a write-back never restores an invalidated or replaced entry (the
  write-back case of the second review);
* no maintenance access collides with a lookup on the SRAM port or the
  large-page data macro, and large-page data always belongs to the matched
  entry;
* no second copy in the set (DR-7);
* responses leave in order, so a waiting acknowledge comes after at most one
  response taken per queue slot.

Size and results
~~~~~~~~~~~~~~~~

Both runs are from ``make model`` (rumur 2025.02.02, two verifier threads) on
the project's build machine.

=================  ==========  ===========  ========  ======
Model              States      Rules fired  Time (s)  Errors
=================  ==========  ===========  ========  ======
stlb_messages       2,843,901   11,756,103       175  none
stlb_pipeline       6,505,958   67,973,340       183  none
=================  ==========  ===========  ========  ======

The message model's time includes the drain check, which takes about half of
it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model ran past five minutes at its first size and was cut down
to the size below. Each run has two slices of one sub-bank, one 4 KB way per
slice, two large-page entries, one miss entry per slice, two lookups in
flight, two in-flight table entries, two commands of credit per slice, a report channel of three and one reverse
way. The start state picks one of two scenarios: two 4 KB enclave
pages (in one slice or two, mapping one physical page or two) or one global
2 MB page looked up from two ASIDs (copies in one slice or two). It leaves out:

* more than one shootdown per run, and so a block that waits for the block
  memory of an earlier block, and an invalidation that follows a block;
* two walks under way in one slice at once, and merging of different keys;
* fault fills, error injection and non-enclave ``REPORT_FILLED`` reports;
* pages that are both 4 KB and 2 MB, and the match rule's ``eid`` compare;
* the walker reading the page tables later than its request handshake;
* fairness: the drain check asks only that a drained state can be reached.

The pipeline model has one sub-bank with one set of two ways, three 4 KB keys
and one large-page entry, at most three lookups in flight between the input
register and the core, a two-entry response queue, a one-entry core buffer,
two maintenance commands (fills and invalidations of one key) and one tag
upset per run. It leaves out the miss-merge queue and its marks (checked in
the message model), double-bit and data parity errors, the second sub-bank,
large-page replacement, and the pseudo-LRU order (the victim is always way 0).

Counterexamples and tests
-------------------------

Each model was also run with one rule removed or changed, to see it fail.
Every failing trace is a directed testbench case below.

====  =============================  ==========================================  =========================================
Case  Model change                   Sequence                                    Expected outcome
====  =============================  ==========================================  =========================================
P1    no miss-queue mark             4 KB miss walked from the old page table;   fill answers RETRY and is not cached;
                                     INV_PAGE of that page reaches the slice     a later lookup misses and walks again
                                     before the fill
P2    mark also compares the ASID    miss on a global 2 MB page from ASID 0;     fill answers RETRY and is not cached;
      (as first planned)             INV_PAGE of another page in that 2 MB       a lookup from either ASID misses
                                     region from ASID 1; fill returns
P3    block reads the reverse set    enclave fill written in its slice, its      block acknowledge comes after the
      without waiting for sent       ``REPORT_FILLED`` not yet taken; BLOCK of   fill's acknowledge; afterwards no lookup
      fills                          that page                                   of the page hits
P4    no block memory                enclave walk sent; BLOCK of its page; the   fill is sent with ``cache`` clear and
                                     walker returns the blocked page             answers RETRY; no copy survives
P5    INV_LOCATION without the       fill A, fill B evicts A in the same way;    the block's INV_LOCATION finds B, leaves
      ``ppn`` compare                BLOCK of A before A's ``REPORT_REMOVED``    it valid and reports nothing; B still hits
                                     is taken
P6    write-back not cancelled       tag upset on way 0; lookup reads it; fill   way 0 holds the new page after the
                                     of a third page replaces way 0 before the   write-back slot; the old page misses
                                     idle cycle
P7    no RETRY for lookups in the    lookups of page X every cycle; INV_PAGE of  every response with X's old translation
      pipeline                       X; the lookup read at edge 7                leaves before ``sd_ack_valid``; later
                                                                                 ones are RETRY or miss
P8    acknowledge does not wait for  lookup of X hits; core holds ``rsp_ready``  ``sd_ack_valid`` stays low until the core
      older responses                low; INV_PAGE of X                          takes the old response
P9    large-page data written at     invalidate and refill the 2 MB page; a      no collision; the lookup gets the old or
      the tag write edge             lookup of it enters the slice at edge 6     the new page whole, or RETRY
====  =============================  ==========================================  =========================================

Cases P1 to P5 come from the message model and P6 to P9 from the pipeline
model. For P7 and P8 the testbench sweeps the lookup's offset against the
shootdown handshake over every cycle from -10 to +12.
