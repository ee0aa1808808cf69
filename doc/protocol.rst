Fill, invalidation and block protocol
=====================================

Every change to what the block caches goes through the fill and invalidation
sequencer. It is the only unit that talks to the walker, the shootdown port and
the reverse index, and it reaches each slice over one ordered maintenance
channel. A slice executes its commands in order and answers on one ordered
report channel with ``REPORT_REMOVED``, ``REPORT_FILLED`` and ``REPORT_ACK``.
This page gives the protocol as the RTL builds it, what our two models check,
and the directed tests that came out of them. Where it is more precise than
the plan, this page decides.

Messages
--------

A lookup that misses takes a miss-merge queue entry, or merges with the entry
that already waits for the same ``vpn``, ``asid`` and ``eid``. A new entry sends
one walk request. The walker answers with a fill, which waits in the
sequencer's fill queue and is then sent to the slice as ``MAINT_FILL``. Every
enclave fill takes an entry in the in-flight fill table when it is sent, and
keeps it until the slice has acknowledged the fill, its reverse insert is done
and any reverse victim that the insert pushed out has been invalidated.

The slice executes a fill as follows. The fill is written only when the
command has ``cache`` set, the entry has not been marked since it was
allocated, and the fill is not a fault. It is not written when a copy of the
page already exists in the set or in the large-page array (a fill never makes a
second copy). A waiting lookup is answered RETRY when ``cache`` was clear or
the entry was marked, even by a fault fill. Otherwise a fault fill, and a 2 MB
fill with the enclave flag, answers it FAULT, and any other fill HIT or FAULT
by the permission checks on the fill's data. The reports come in this order:
``REPORT_REMOVED`` for an evicted valid enclave entry, ``REPORT_FILLED`` for a
written enclave entry, then ``REPORT_ACK``.

Invalidations
~~~~~~~~~~~~~

Every address or sweep invalidation marks the matching miss-merge queue
entries, so that a fill walked from the old page table is not cached after the
acknowledge:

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
INV_LOCATION      the named 4 KB way, unread,         none
                  whatever page it holds
================  ==================================  ==============================

Note that an address invalidation marks by ``vpn[35:9]`` alone. The fill of a
waiting entry can turn out to be a global page, and an invalidation from any
ASID removes global pages, so the mark can't depend on the ASID.

``MAINT_INV_LOCATION`` writes its way invalid in the first cycle after it
enters the slice, without reading it, and sends no ``REPORT_REMOVED``. Its
acknowledge carries ``removed`` 0 and leaves two edges after the slice input.
Instead of marking miss entries it turns the fill answers of its ``ppn`` that
the miss queue is giving out at that moment into RETRY.

Reverse index
~~~~~~~~~~~~~

The reverse index is written by the sequencer only. ``REPORT_FILLED`` with the
enclave flag inserts an entry, ``REPORT_REMOVED`` removes the entry with that
``ppn`` and location, and a block removes every entry of its page. The
sequencer takes reports strictly in order, so a location that was emptied and
filled again is removed before it is inserted. A ``REPORT_REMOVED`` that finds
no entry is normal, because a block or a reverse eviction may have taken the
entry out first.

An insert takes the entry that already names its ``ppn`` and location (one
left stale, see below), else the lowest free way, else the way under the
rotating victim pointer.

When the set is full, the sequencer overwrites the victim way with the new
entry at once. The reverse index hands the victim's ``ppn`` and location to
the fill's own in-flight table entry, and the sequencer sends
``MAINT_INV_LOCATION`` for it as soon as the victim's slice has a credit
(shootdown commands go first, victims next, fills last). The victim reaches
the table one cycle after the reverse write. In that cycle it is in neither
the table nor the reverse set, so a block waits while any victim is handed
over (case P10). The table entry is freed when that invalidation is
acknowledged. The report path therefore never
waits for a credit. If it did, it could wait for a ``REPORT_ACK`` that sits
behind the waiting ``REPORT_FILLED`` on the same report channel.

Blocks
~~~~~~

A block or remove of enclave page ``P`` runs as follows.

1. From acceptance until its acknowledge, every fill of ``P`` that the
   sequencer sends goes with ``cache`` clear.
2. The sequencer waits until the fill table holds no fill of ``P`` that is
   unacknowledged or waits for its reverse insert, no victim of ``P``, and
   no victim is being handed over from the reverse index. By then every copy
   that earlier fills wrote has a reverse entry or has been invalidated.
3. It reads the reverse set ``ppn[7:0]``, removes every entry of ``P`` and
   sends ``MAINT_INV_LOCATION`` to each location found. The first read also
   remembers ``P`` together with the walks outstanding at the walker port at
   that moment (a walk stays outstanding until its fill is sent).
4. It acknowledges once every location invalidation is acknowledged.

With one copy per slice and nothing else in the way the block is acknowledged
at edge 9:

====  ======================================
Edge  Station
====  ======================================
0     shootdown input register
1     decode
2     reverse-set read
3     16-way compare
4     per-slice command
5     slice input
6     entry write
7     slice acknowledge
8     collection
9     ``sd_ack_valid`` high
====  ======================================

A fill of a remembered page is still sent with ``cache`` clear after the
acknowledge.
Up to four pages are remembered. They share one snapshot of outstanding walks
and are all forgotten together when its last walk has sent its fill. While
four pages are remembered the shootdown port takes no request of any kind.
We rely on the walker reading the page tables after its request handshake,
and on software changing the page tables (or blocking the page) before it
issues the shootdown.

The acknowledge's ``removed`` field for a block is the number of forward
locations invalidated, that is the number of reverse entries found. The
sweeps acknowledge with ``removed`` 0, and INV_PAGE counts the 4 KB and 2 MB
entries it removed in all slices.

Stale reverse entries
~~~~~~~~~~~~~~~~~~~~~

A location read from the reverse index can be out of date. Take one 4 KB set
in which page A is written, then page B evicts A from the same way. The
slice has sent ``REPORT_REMOVED`` for A and ``REPORT_FILLED`` for B, and a
block of A reads the reverse set before the sequencer takes them. The block
finds A's old location, and its ``MAINT_INV_LOCATION`` writes invalid the way
that now holds B. B's ``REPORT_FILLED`` is still taken, so B's reverse entry
stays although B is gone. A reverse eviction whose victim is such a stale
entry again invalidates whatever page sits at that location by then.

No safety property depends on the index being exact. A block relies only on
every enclave forward entry having at least one way to be found: its reverse
entry, a ``REPORT_FILLED`` still on its way, a held victim, or a location
invalidation already due in its slice. A stale entry adds an invalidation,
never takes one away. The cost is a performance effect. The page that lost
its entry misses once and walks again, and the stale entry holds a reverse
way until the page is filled into that location again (the insert takes the
entry over), the page is blocked, or the entry is evicted. New stale entries
come from a location invalidation that meets a removal report still on its
way, which needs a fill and a block or reverse eviction of one set within a
few cycles, and from a fill that overwrites an uncorrectable tag word, which
sends no removal report. Evicting a stale entry can leave the page it wipes
with a stale entry in turn, so evictions pass stale entries on but do not add
to them.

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

``MAINT_FILL`` uses the same stations. ``MAINT_INV_LOCATION`` writes in the
cycle after the slice input instead, and a lookup that entered the slice at
the same edge waits one cycle in the input register. Commands of one slice do
not overlap, so a command's read sees the previous command's write.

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
sequencer's fill queue, ``deliver_fills`` sends what is held), so that a test
can place a block between them. A shootdown while four blocked pages are
remembered is a protocol error, because the port would not take it.
Its tests are in ``tests/test_reference.py`` and run with
``python3 -m unittest discover -s tests``. The protocol cases below are
replayed from ``tests/cases/protocol_cases.json``.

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
* A reverse insert takes its own entry, else the lowest-numbered invalid way,
  else the way named by one 4-bit pointer for the whole index, which moves on
  after each eviction. The victim's location is invalidated after the fill
  that caused the eviction has been written.
* ``MAINT_INV_LOCATION`` writes its way invalid whatever it holds, leaves the
  reverse index alone and cancels a write-back of that way.
* A block first remembers its page with the walks outstanding and the fills
  held, then removes the page's reverse entries and invalidates their
  locations. Any fill of a remembered ``ppn`` is sent uncached.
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
* ``removed`` saturates at 15 and follows the rules under Blocks.

The tests that changed with the as-built rules, or were added for them, were
each seen to fail on the previous version of the model or on one of seven
changed copies (INV_LOCATION with a ``ppn`` compare, a remembered page that
stops only the snapshot's own walks, no own-entry reuse, sweeps that count,
a block that leaves its reverse entries, a fifth block accepted, no
saturation). The earlier run of 64 changed copies was made on the previous
model and was not repeated.

Models
------

Both models are written for rumur, and ``make -f model/model.mk model`` builds,
compiles and runs them (``MODEL_BUILD`` names the build folder). A verifier
that finds an error, runs past 300 seconds or ends without its summary line
fails the target.

``model/stlb_messages.m`` holds the messages: lookups (the read and the miss
entry allocation are separate steps), miss-merge entries with marks, the
walker, the fill queue and fill table with held victims, the ordered command
and report channels with their credits, the reverse index, the remembered
pages and the shootdown engine with all five operations (remove behaves as
block). The handover of a reverse victim to the fill table is a step of its
own. As built a block waits during it (``HANDOFF_GAP`` 0), and with
``HANDOFF_GAP`` 1 the model shows why it must (case P10). The page tables carry
a generation per page table entry and per enclave page, which software raises
before each shootdown. The model checks:

* no cached entry, and no HIT answer, is older than an acknowledged
  invalidation or block (DR-3, DR-4), so no copy of a blocked page survives
  its acknowledge;
* no second copy of a 2 MB page in one large-page array (DR-7);
* every enclave forward entry has at least one way to be found by a block, as
  listed under Stale reverse entries, while extra reverse entries are allowed;
* every report matches the command that the sequencer expects next, and every
  fill finds its miss entry waiting;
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

Its commands are fills and page invalidations of one key, and location
invalidations of one way whatever it holds. A location invalidation writes in
the first cycle after the slice input, holds the lookup that entered at the
same edge for that cycle, and acknowledges two edges after the slice input.

Results
~~~~~~~

The runs below used rumur 2025.02.02 with two verifier threads on the
project's build machine. The first two rows are from
``make -k -f model/model.mk model MODEL_BUILD=build/model2``, and the third is
the same command on the message model with ``HANDOFF_GAP`` 1. The others are
copies of one of the models, made in ``build/model2`` with the change named.

======================================  ==========  ===========  ========  ================================
Run                                     States      Rules fired  Time (s)  Result
======================================  ==========  ===========  ========  ================================
stlb_messages                            2,517,404   10,250,692       120  no error, drain check passed
stlb_pipeline                            7,764,014   81,359,610       218  no error
messages, ``HANDOFF_GAP`` 1                853,445    3,049,795        11  fails, case P10
messages, no INV_PAGE mark                 219,841      674,835         3  fails, case P1
messages, no-stale probe                   598,856    2,046,671         9  probe fails, case P5
messages, two shootdowns                23,970,000   47,846,933       420  stopped by its time-out
pipeline, no RETRY at location write       313,031    1,536,639         3  fails, case P11
======================================  ==========  ===========  ========  ================================

Both models pass every property, the message model including its drain
check. The planted fault (the INV_PAGE mark left out) is found again, and the
block wait without the victim handover fails with case P10. The states
counted before an error vary a little from run to run with two threads, and
the P10 trace was the same in all three runs. The probe copy asks for no
stale reverse entry in a drained state. It fails with case P5, which shows
that the model reaches stale entries and that the safety properties hold with
them. The run with two shootdowns had found no error when its time-out
stopped it, and its counts are those of its last progress line. The pipeline
model fails with case P11 when the location write leaves the lookups in the
pipeline alone.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Each message run has two slices of one sub-bank, one 4 KB way per slice, two
large-page entries, one miss entry per slice, two lookups in flight, two
in-flight table entries, two commands of credit per slice, a report channel of
three and one reverse way. A reverse location is therefore a slice. The start
state picks one of two scenarios: two 4 KB enclave pages (in one slice or two,
mapping one physical page or two) or one global 2 MB page looked up from two
ASIDs (copies in one slice or two). It leaves out:

* more than one shootdown per run. The run with two shootdowns did not finish
  in seven minutes, so a block after a block, a block that meets a stale
  entry left by an earlier one and an invalidation after a block are
  unchecked;
* the reverse job queue between report intake and the reverse engine, the
  abort and restart of a block's reverse lookup, and the command priority on
  the maintenance bus (the model allows any order);
* two walks under way in one slice at once, and merging of different keys;
* fault fills, error injection and non-enclave ``REPORT_FILLED`` reports;
* pages that are both 4 KB and 2 MB, and the match rule's ``eid`` compare;
* the walker reading the page tables later than its request handshake;
* fairness: the drain check asks only that a drained state can be reached.

The pipeline model has one sub-bank with one set of two ways, three 4 KB keys
and one large-page entry, at most three lookups in flight between the input
register and the core, a two-entry response queue, a one-entry core buffer,
two maintenance commands (fills and invalidations of one key, or location
invalidations of one way) and one tag upset per run. It leaves out the
miss-merge queue and its marks (checked in the message model), double-bit and
data parity errors, the second sub-bank, large-page replacement, and the
pseudo-LRU order (the victim is always way 0). Its run time is close to the five-minute limit,
so any addition to it needs a cut elsewhere.

Counterexamples and tests
-------------------------

Each model was also run with one rule removed or changed, to see it fail, and
every failing trace is a directed testbench case below. Case P10 was first
found with the RTL as it was before its block wait covered the victim
handover.

=====  =============================  ==========================================  =========================================
Case   Model change                   Sequence                                    Expected outcome
=====  =============================  ==========================================  =========================================
P1     no miss-queue mark             4 KB miss walked from the old page table;   fill answers RETRY and is not cached;
                                      INV_PAGE of that page reaches the slice     a later lookup misses and walks again
                                      before the fill
P2     mark also compares the ASID    miss on a global 2 MB page from ASID 0;     fill answers RETRY and is not cached;
       (as first planned)             INV_PAGE of another page in that 2 MB       a lookup from either ASID misses
                                      region from ASID 1; fill returns
P3     block reads the reverse set    enclave fill written in its slice, its      block acknowledge comes after the
       without waiting for sent       ``REPORT_FILLED`` not yet taken; BLOCK of   fill's acknowledge; afterwards no lookup
       fills                          that page                                   of the page hits
P4     no remembered page             enclave walk sent; BLOCK of its page; the   fill is sent with ``cache`` clear and
                                      walker returns the blocked page             answers RETRY; no copy survives
P5     none (stale-entry probe)       fill A, fill B evicts A in the same way;    the block's INV_LOCATION writes B
                                      BLOCK of A before A's ``REPORT_REMOVED``    invalid; B misses once and walks again;
                                      is taken                                    no copy of A; block acknowledged
P6     write-back not cancelled       tag upset on way 0; lookup reads it; fill   way 0 holds the new page after the
                                      of a third page replaces way 0 before the   write-back slot; the old page misses
                                      idle cycle
P7     no RETRY for lookups in the    lookups of page X every cycle; INV_PAGE of  every response with X's old translation
       pipeline                       X; the lookup read at edge 7                leaves before ``sd_ack_valid``; later
                                                                                  ones are RETRY or miss
P8     acknowledge does not wait for  lookup of X hits; core holds ``rsp_ready``  ``sd_ack_valid`` stays low until the core
       older responses                low; INV_PAGE of X                          takes the old response
P9     large-page data written at     invalidate and refill the 2 MB page; a      no collision; the lookup gets the old or
       the tag write edge             lookup of it enters the slice at edge 6     the new page whole, or RETRY
P10    block does not wait for a      reverse set full, A under the victim        the block is acknowledged only after
       victim handover                pointer; fill of X in that set evicts A;    A's copy is invalidated; no lookup of
                                      BLOCK of A reads the reverse set in the     A hits after the acknowledge
                                      cycle after X's reverse write
P11    no RETRY for lookups in the    lookups of enclave page X every cycle;      every response with X's translation
       pipeline at a location write   BLOCK of X; a lookup reads X's way just     leaves before ``sd_ack_valid``; later
                                      before the location write                   ones are RETRY or miss
=====  =============================  ==========================================  =========================================

Cases P1 to P5 and P10 come from the message model and P6 to P9 and P11 from
the pipeline model. For P7, P8 and P11 the testbench sweeps the lookup's
offset against the shootdown handshake over every cycle from -10 to +12, and
for P10 the block's handshake against X's ``REPORT_FILLED`` from -6 to +10.

Case P10
~~~~~~~~

The message model with ``HANDOFF_GAP`` 1 fails with this trace
(configuration 1: page 0 in slice 0, page 1 in slice 1, both in one reverse
set):

#. Both pages miss, walk and are filled, each in its own slice.
#. The sequencer takes slice 0's ``REPORT_FILLED`` and acknowledge, so the
   reverse way names page 0 in slice 0.
#. It takes slice 1's ``REPORT_FILLED``. The set is full, so the way now names
   page 1, and page 0 in slice 0 becomes the victim, on its way to the fill
   table.
#. BLOCK of page 0 is accepted and reads the reverse set. It finds no entry
   of page 0, and the fill table holds no victim of page 0 yet, so it sends
   nothing and is acknowledged.
#. Slice 0 still holds page 0 from before the block, and the invariant "no
   stale translation after an acknowledge" fails.

In the RTL the reverse index raises ``victim_valid`` in the cycle after its
write cycle, and the fill table loads the victim at the end of that cycle.
The engine is idle in that cycle, so a block waiting in decode can start its
reverse lookup there. The block wait therefore includes ``victim_valid``, and
a lookup started in that cycle is dropped and started again. Without it the
lookup reads the overwritten set, the block is acknowledged, and the victim's
``MAINT_INV_LOCATION`` follows later, behind any commands that hold the
slice's credits. The testbench case sweeps the block against the fill of X
to cover the cycle.

Unchecked
~~~~~~~~~

* More than one shootdown per message run.
* How the RTL carries written ways from station to station. The pipeline
  model marks every lookup in stations 3 to 7 at the write edge directly, so
  a write that one station's registered copy misses is left to the
  testbench.
* A new run of the 64 changed copies of the reference model.
