"""Naas-STLB transaction-level reference model."""

from dataclasses import dataclass, field

# widths and encodings, as in rtl/stlb_pkg.sv
SLICES = 4
SUB_BANKS = 2
SETS = 256
WAYS = 4
MISS_ENTRIES = 16
LARGE_ENTRIES = 32
REVERSE_SETS = 256
REVERSE_WAYS = 16
MAINT_DEPTH = 4
REMEMBERED = 4

STATUS_HIT = 0
STATUS_FAULT = 1
STATUS_RETRY = 2
STATUS_ERROR = 3

ACCESS_READ = 0
ACCESS_WRITE = 1
ACCESS_EXECUTE = 2
PERM_USER = 3
PERM_DIRTY = 4

SD_INV_PAGE = 0
SD_INV_ASID = 1
SD_INV_EID = 2
SD_INV_ALL = 3
SD_BLOCK = 4
SD_REMOVE = 5

REG_ID = 0x000
REG_STATUS = 0x004
REG_INJECT_CONTROL = 0x008
REG_INJECT_MASK_LOW = 0x010
REG_INJECT_MASK_HIGH = 0x014
REG_COUNT_CORRECTED = 0x020
REG_COUNT_UNCORRECTABLE = 0x024
REG_COUNT_WALKS = 0x028
REG_COUNT_SHOOTDOWNS = 0x02C
REG_COUNT_REVERSE_EVICTIONS = 0x030
ID_VALUE = 0x53544C42
RESP_OKAY = 0
RESP_SLVERR = 2

INJECT_TAG = 0
INJECT_DATA = 1
INJECT_REVERSE = 2

MASK32 = 0xFFFFFFFF


class ProtocolError(Exception):
    """A transaction that the interface does not allow."""


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def parity(value):
    return bin(value).count("1") & 1


# hash and placement

def fold(vpn):
    h = 0
    for group in range(12):
        h ^= bits(vpn, 3 * group, 3)
    return h


def bank_of(vpn):
    """Slice and sub-bank that a 4 KB lookup of vpn goes to."""
    h = fold(vpn)
    return h & 3, h >> 2


# bus words

@dataclass
class Request:
    vpn: int
    asid: int
    eid: int
    id: int = 0
    access: int = 1 << ACCESS_READ
    user: bool = False

    def pack(self):
        return (int(self.user) << 71 | self.access << 68 | self.id << 60
                | self.eid << 52 | self.asid << 36 | self.vpn)

    @classmethod
    def unpack(cls, word):
        return cls(vpn=bits(word, 0, 36), asid=bits(word, 36, 16), eid=bits(word, 52, 8),
                   id=bits(word, 60, 8), access=bits(word, 68, 3), user=bool(bits(word, 71, 1)))


@dataclass
class Response:
    id: int
    status: int
    bank: int
    ppn: int = 0
    perm: int = 0
    large_page: bool = False
    corrected: bool = False

    def pack(self):
        return (self.bank << 45 | int(self.corrected) << 44 | self.status << 42
                | int(self.large_page) << 41 | self.perm << 36 | self.ppn << 8 | self.id)

    @classmethod
    def unpack(cls, word):
        return cls(id=bits(word, 0, 8), ppn=bits(word, 8, 28), perm=bits(word, 36, 5),
                   large_page=bool(bits(word, 41, 1)), status=bits(word, 42, 2),
                   corrected=bool(bits(word, 44, 1)), bank=bits(word, 45, 3))


@dataclass(frozen=True)
class WalkRequest:
    slice: int
    subbank: int
    entry: int
    eid: int
    asid: int
    vpn: int

    def pack(self):
        return (self.slice << 65 | self.subbank << 64 | self.entry << 60
                | self.eid << 52 | self.asid << 36 | self.vpn)


@dataclass
class WalkFill:
    slice: int
    subbank: int
    entry: int
    ppn: int
    perm: int
    fault: bool = False
    large_page: bool = False
    global_page: bool = False
    enclave: bool = False

    def pack(self):
        return (self.slice << 42 | self.subbank << 41 | self.entry << 37 | int(self.fault) << 36
                | int(self.large_page) << 35 | int(self.global_page) << 34
                | int(self.enclave) << 33 | self.perm << 28 | self.ppn)

    @classmethod
    def unpack(cls, word):
        return cls(slice=bits(word, 42, 2), subbank=bits(word, 41, 1), entry=bits(word, 37, 4),
                   fault=bool(bits(word, 36, 1)), large_page=bool(bits(word, 35, 1)),
                   global_page=bool(bits(word, 34, 1)), enclave=bool(bits(word, 33, 1)),
                   perm=bits(word, 28, 5), ppn=bits(word, 0, 28))


@dataclass
class Shootdown:
    op: int
    addr: int = 0
    asid: int = 0
    eid: int = 0

    def pack(self):
        return self.op << 60 | self.eid << 52 | self.asid << 36 | self.addr


@dataclass
class ShootdownAck:
    removed: int
    op: int

    def pack(self):
        return self.removed << 4 | self.op


# stored words

@dataclass
class TagEntry:
    valid: bool = False
    tag: int = 0
    asid: int = 0
    eid: int = 0
    global_page: bool = False
    enclave: bool = False


@dataclass
class TagWord:
    """A 64-bit SEC-DED word, kept as its payload and the bits flipped since it
    was encoded. The code corrects one flipped bit and detects two; three or
    more are outside what the code defines."""
    entry: TagEntry = field(default_factory=TagEntry)
    flipped: int = 0

    def decode(self):
        count = bin(self.flipped).count("1")
        if count == 0:
            return "clean", self.entry
        if count == 1:
            return "corrected", self.entry
        if count == 2:
            return "uncorrectable", None
        raise ProtocolError("more than two flipped bits in a tag word")


def data_word(perm, ppn):
    return parity(perm << 28 | ppn) << 33 | perm << 28 | ppn


def reverse_word(valid, tag, slice_, subbank, set_, way):
    return int(valid) << 33 | tag << 13 | slice_ << 11 | subbank << 10 | set_ << 2 | way


@dataclass
class LargeEntry:
    valid: bool = False
    vpn_high: int = 0
    asid: int = 0
    eid: int = 0
    global_page: bool = False
    perm: int = 0
    ppn_high: int = 0


@dataclass
class MissEntry:
    vpn: int
    asid: int
    eid: int
    waiting: list
    marked: bool = False


@dataclass
class Writeback:
    set: int
    way: int
    entry: TagEntry


class PseudoLru:
    """Tree pseudo-LRU over 4 ways: bit 0 names the half that holds the victim
    (1 for ways 2 and 3), bit 1 the victim in ways 0 and 1, bit 2 in ways 2 and
    3. An access points every bit on its path away from the way used."""

    def __init__(self):
        self.bits = [0, 0, 0]

    def touch(self, way):
        if way < 2:
            self.bits[0] = 1
            self.bits[1] = 1 - way
        else:
            self.bits[0] = 0
            self.bits[2] = 3 - way

    def victim(self):
        if self.bits[0] == 0:
            return self.bits[1]
        return 2 + self.bits[2]


class SubBank:
    def __init__(self):
        self.tags = [[TagWord() for _ in range(WAYS)] for _ in range(SETS)]
        self.data = [[0] * WAYS for _ in range(SETS)]
        self.lru = [PseudoLru() for _ in range(SETS)]
        self.misses = [None] * MISS_ENTRIES
        self.writeback = None

    def write(self, set_, way, entry, flipped=0, data=None):
        self.tags[set_][way] = TagWord(entry, flipped)
        if data is not None:
            self.data[set_][way] = data

        # a fill or invalidation of the way cancels a waiting write-back
        if self.writeback and (self.writeback.set, self.writeback.way) == (set_, way):
            self.writeback = None


class Slice:
    def __init__(self):
        self.subbanks = [SubBank() for _ in range(SUB_BANKS)]
        self.large = [LargeEntry() for _ in range(LARGE_ENTRIES)]
        self.large_pointer = 0


def matches(entry, vpn_field, asid, eid, field_of):
    return (entry.valid and field_of(entry) == vpn_field
            and (entry.global_page or entry.asid == asid) and entry.eid == eid)


def check(request, perm, enclave):
    """Status of a hit with these permission bits."""
    wanted = request.access & 0x7
    if wanted & ~perm & 0x7:
        return STATUS_FAULT
    if request.user and not bits(perm, PERM_USER, 1):
        return STATUS_FAULT
    if enclave and request.eid == 0:
        return STATUS_FAULT
    return STATUS_HIT


class Stlb:
    """The block as the cores, the walker, the shootdown port and the AXI
    master see it, one transaction at a time."""

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.reverse = [[0] * REVERSE_WAYS for _ in range(REVERSE_SETS)]
        self.reverse_pointer = 0
        self.walks = []
        self.outstanding = set()
        self.in_flight = []
        self.remembered = []
        self.snapshot = set()

        # registers
        self.inject_armed = False
        self.inject_target = INJECT_TAG
        self.inject_mask = 0
        self.counters = {REG_COUNT_CORRECTED: 0, REG_COUNT_UNCORRECTABLE: 0, REG_COUNT_WALKS: 0,
                         REG_COUNT_SHOOTDOWNS: 0, REG_COUNT_REVERSE_EVICTIONS: 0}

    def count(self, register):
        self.counters[register] = (self.counters[register] + 1) & MASK32

    # lookups

    def lookup(self, core, request):
        """Answer a lookup, or return None when it waits in a miss-merge queue."""
        slice_index, subbank_index = bank_of(request.vpn)
        slice_ = self.slices[slice_index]
        subbank = slice_.subbanks[subbank_index]
        bank = slice_index << 1 | subbank_index
        set_ = bits(request.vpn, 0, 8)
        tag = bits(request.vpn, 8, 28)

        # tag words, corrected in line
        corrected = False
        uncorrectable = False
        hit_way = None
        for way in range(WAYS):
            state, entry = subbank.tags[set_][way].decode()
            if state == "uncorrectable":
                uncorrectable = True
                continue
            if state == "corrected":
                corrected = True
                if subbank.writeback is None:
                    subbank.writeback = Writeback(set_, way, entry)
            if matches(entry, tag, request.asid, request.eid, lambda e: e.tag):
                hit_way = way
        if corrected:
            self.count(REG_COUNT_CORRECTED)
        if uncorrectable:
            self.count(REG_COUNT_UNCORRECTABLE)
            return Response(request.id, STATUS_ERROR, bank, corrected=corrected)

        if hit_way is not None:
            subbank.lru[set_].touch(hit_way)
            word = subbank.data[set_][hit_way]
            if parity(word):
                self.count(REG_COUNT_UNCORRECTABLE)
                return Response(request.id, STATUS_ERROR, bank, corrected=corrected)
            perm = bits(word, 28, 5)
            entry = subbank.tags[set_][hit_way].entry
            return self.answer(request, bank, check(request, perm, entry.enclave),
                               bits(word, 0, 28), perm, False, corrected)

        # large-page array
        vpn_high = request.vpn >> 9
        for entry in slice_.large:
            if matches(entry, vpn_high, request.asid, request.eid, lambda e: e.vpn_high):
                ppn = entry.ppn_high << 9 | bits(request.vpn, 0, 9)
                return self.answer(request, bank, check(request, entry.perm, False),
                                   ppn, entry.perm, True, corrected)

        # miss: merge, or take an entry and send a walk
        waiter = (core, request)
        for index, miss in enumerate(subbank.misses):
            if miss and (miss.vpn, miss.asid, miss.eid) == (request.vpn, request.asid, request.eid):
                miss.waiting.append(waiter)
                return None
        for index, miss in enumerate(subbank.misses):
            if miss is None:
                subbank.misses[index] = MissEntry(request.vpn, request.asid, request.eid, [waiter])
                walk = WalkRequest(slice_index, subbank_index, index,
                                   request.eid, request.asid, request.vpn)
                self.walks.append(walk)
                self.count(REG_COUNT_WALKS)
                return None
        raise ProtocolError("lookup sent to a sub-bank whose miss-merge queue is full")

    def answer(self, request, bank, status, ppn, perm, large, corrected):
        if status != STATUS_HIT:
            return Response(request.id, status, bank, corrected=corrected)
        return Response(request.id, status, bank, ppn, perm, large, corrected)

    def idle_cycle(self):
        """Let every sub-bank write back its corrected tag word."""
        for slice_ in self.slices:
            for subbank in slice_.subbanks:
                if subbank.writeback:
                    wb = subbank.writeback
                    subbank.tags[wb.set][wb.way] = TagWord(wb.entry, 0)
                    subbank.writeback = None

    # walker

    def take_walks(self):
        """Walk requests sent since the last call, in order."""
        walks, self.walks = self.walks, []
        for walk in walks:
            self.outstanding.add((walk.slice, walk.subbank, walk.entry))
        return walks

    def walk_fill(self, fill):
        """Execute one fill and return the (core, Response) pairs it answers."""
        self.accept_fill(fill)
        return self.deliver_fills()

    def accept_fill(self, fill):
        """Take a fill from the walker and hold it in the sequencer's fill
        queue, where a block can still stop it from being cached."""
        walk_id = (fill.slice, fill.subbank, fill.entry)
        if walk_id not in self.outstanding:
            raise ProtocolError("fill for a walk that is not outstanding")
        self.outstanding.discard(walk_id)
        self.in_flight.append(fill)

    def deliver_fills(self):
        """Send every held fill to its slice, in order."""
        answers = []
        for fill in self.in_flight:
            cache = fill.ppn not in self.remembered
            self.forget_walk((fill.slice, fill.subbank, fill.entry))
            answers += self.execute_fill(fill, cache)
        self.in_flight = []
        return answers

    def forget_walk(self, walk_id):
        # every remembered page is forgotten at once, when the last walk of
        # the common snapshot has sent its fill
        self.snapshot.discard(walk_id)
        if not self.snapshot:
            self.remembered = []

    def execute_fill(self, fill, cache):
        slice_ = self.slices[fill.slice]
        subbank = slice_.subbanks[fill.subbank]
        miss = subbank.misses[fill.entry]
        if miss is None:
            raise ProtocolError("fill for a free miss-merge queue entry")
        subbank.misses[fill.entry] = None
        bank = fill.slice << 1 | fill.subbank
        fault = fill.fault or (fill.large_page and fill.enclave)

        if fault:
            status_of = lambda request: STATUS_FAULT
        elif not cache or miss.marked:
            status_of = lambda request: STATUS_RETRY
        else:
            self.place(fill, miss)
            status_of = lambda request: check(request, fill.perm, fill.enclave)

        answers = []
        for core, request in miss.waiting:
            status = status_of(request)
            if status == STATUS_HIT:
                if fill.large_page:
                    ppn = (fill.ppn >> 9) << 9 | bits(request.vpn, 0, 9)
                else:
                    ppn = fill.ppn
                answers.append((core, Response(request.id, status, bank, ppn, fill.perm,
                                               fill.large_page)))
            else:
                answers.append((core, Response(request.id, status, bank)))
        return answers

    def place(self, fill, miss):
        """Write a fill unless a copy of the page is already there."""
        slice_ = self.slices[fill.slice]
        if fill.large_page:
            vpn_high = miss.vpn >> 9
            for entry in slice_.large:
                if matches(entry, vpn_high, miss.asid, miss.eid, lambda e: e.vpn_high):
                    return
            free = [i for i, entry in enumerate(slice_.large) if not entry.valid]
            if free:
                index = free[0]
            else:
                index = slice_.large_pointer
                slice_.large_pointer = (slice_.large_pointer + 1) % LARGE_ENTRIES
            slice_.large[index] = LargeEntry(True, vpn_high, miss.asid, miss.eid,
                                             fill.global_page, fill.perm, fill.ppn >> 9)
            return

        subbank = slice_.subbanks[fill.subbank]
        set_ = bits(miss.vpn, 0, 8)
        tag = bits(miss.vpn, 8, 28)
        states = [subbank.tags[set_][way].decode() for way in range(WAYS)]
        for state, entry in states:
            if entry and matches(entry, tag, miss.asid, miss.eid, lambda e: e.tag):
                return

        # an invalid way first (an uncorrectable word counts as invalid), else pseudo-LRU
        free = [way for way, (state, entry) in enumerate(states) if entry is None or not entry.valid]
        way = free[0] if free else subbank.lru[set_].victim()
        state, old = states[way]
        if old and old.valid and old.enclave:
            self.reverse_remove(bits(subbank.data[set_][way], 0, 28),
                                (fill.slice, fill.subbank, set_, way))

        entry = TagEntry(True, tag, miss.asid, miss.eid, fill.global_page, fill.enclave)
        flipped = 0
        word = data_word(fill.perm, fill.ppn)
        if self.inject_armed and self.inject_target == INJECT_TAG:
            flipped = self.inject_mask
            self.inject_armed = False
        elif self.inject_armed and self.inject_target == INJECT_DATA:
            word ^= self.inject_mask & ((1 << 34) - 1)
            self.inject_armed = False
        subbank.write(set_, way, entry, flipped, word)
        subbank.lru[set_].touch(way)
        if fill.enclave:
            self.reverse_insert(fill.ppn, (fill.slice, fill.subbank, set_, way))

    # reverse index

    def reverse_insert(self, ppn, location):
        set_ = bits(ppn, 0, 8)
        row = self.reverse[set_]
        clean = reverse_word(True, ppn >> 8, *location)
        word = clean
        if self.inject_armed and self.inject_target == INJECT_REVERSE:
            word ^= self.inject_mask & ((1 << 34) - 1)
            self.inject_armed = False

        # own entry (left stale by a location invalidation), else a free way
        if clean in row:
            row[row.index(clean)] = word
            return
        free = [way for way in range(REVERSE_WAYS) if not bits(row[way], 33, 1)]
        if free:
            row[free[0]] = word
            return

        # Full set: the new entry is written at once and the victim's location
        # is invalidated after the fill, whatever page it holds by then.
        way = self.reverse_pointer
        self.reverse_pointer = (self.reverse_pointer + 1) % REVERSE_WAYS
        victim = row[way]
        row[way] = word
        self.count(REG_COUNT_REVERSE_EVICTIONS)
        self.invalidate_location(victim)

    def reverse_remove(self, ppn, location):
        row = self.reverse[bits(ppn, 0, 8)]
        word = reverse_word(True, ppn >> 8, *location)
        for way in range(REVERSE_WAYS):
            if row[way] == word:
                row[way] = 0
                return

    def invalidate_location(self, word):
        """MAINT_INV_LOCATION: the named way is written invalid unread, so
        it can remove another page, whose reverse entry then stays behind."""
        slice_, subbank_index = bits(word, 11, 2), bits(word, 10, 1)
        set_, way = bits(word, 2, 8), bits(word, 0, 2)
        self.slices[slice_].subbanks[subbank_index].write(set_, way, TagEntry())

    # shootdowns

    def shootdown(self, request):
        if len(self.remembered) == REMEMBERED:
            raise ProtocolError("shootdown while four blocked pages are remembered")
        if request.op in (SD_BLOCK, SD_REMOVE):
            removed = self.block(bits(request.addr, 0, 28))
        elif request.op in (SD_INV_PAGE, SD_INV_ASID, SD_INV_EID, SD_INV_ALL):
            removed = self.invalidate(request)
        else:
            raise ProtocolError("unknown shootdown operation")
        self.count(REG_COUNT_SHOOTDOWNS)
        return ShootdownAck(min(removed, 15), request.op)

    def invalidate(self, request):
        vpn = request.addr
        op = request.op
        removed = 0

        def covers(vpn_field, entry, entry_vpn_field):
            if op == SD_INV_PAGE:
                return entry_vpn_field == vpn_field and (entry.global_page or entry.asid == request.asid)
            if op == SD_INV_ASID:
                return not entry.global_page and entry.asid == request.asid
            if op == SD_INV_EID:
                return entry.eid == request.eid
            return True

        for slice_index, slice_ in enumerate(self.slices):
            for subbank_index, subbank in enumerate(slice_.subbanks):
                if op == SD_INV_PAGE:
                    if bank_of(vpn) != (slice_index, subbank_index):
                        sets = []
                    else:
                        sets = [bits(vpn, 0, 8)]
                else:
                    sets = range(SETS)
                for set_ in sets:
                    for way in range(WAYS):
                        state, entry = subbank.tags[set_][way].decode()
                        if entry is None and op == SD_INV_ALL:
                            subbank.write(set_, way, TagEntry())
                        if entry is None or not entry.valid:
                            continue
                        if covers(bits(vpn, 8, 28), entry, entry.tag):
                            subbank.write(set_, way, TagEntry())
                            removed += 1
                            if entry.enclave:
                                self.reverse_remove(bits(subbank.data[set_][way], 0, 28),
                                                    (slice_index, subbank_index, set_, way))

                # marks: an address invalidation marks by vpn[35:9] whatever the ASID
                for miss in subbank.misses:
                    if miss is None:
                        continue
                    if op == SD_INV_PAGE:
                        hit = miss.vpn >> 9 == vpn >> 9
                    elif op == SD_INV_ASID:
                        hit = miss.asid == request.asid
                    elif op == SD_INV_EID:
                        hit = miss.eid == request.eid
                    else:
                        hit = True
                    if hit:
                        miss.marked = True

            for index, entry in enumerate(slice_.large):
                if entry.valid and covers(vpn >> 9, entry, entry.vpn_high):
                    slice_.large[index] = LargeEntry()
                    removed += 1

        # the sweeps acknowledge with removed 0
        return removed if op == SD_INV_PAGE else 0

    def block(self, ppn):
        """Remember the page with the walks not yet sent as fills, take its
        reverse entries out and invalidate every location they name. The
        count is the number of locations."""
        self.remembered.append(ppn)
        self.snapshot |= self.outstanding
        self.snapshot |= {(fill.slice, fill.subbank, fill.entry) for fill in self.in_flight}
        if not self.snapshot:
            self.remembered = []

        row = self.reverse[bits(ppn, 0, 8)]
        found = []
        for way in range(REVERSE_WAYS):
            if bits(row[way], 33, 1) and bits(row[way], 13, 20) == ppn >> 8:
                found.append(row[way])
                row[way] = 0
        for word in found:
            self.invalidate_location(word)
        return len(found)

    # registers

    def register_read(self, offset):
        if offset == REG_ID:
            return ID_VALUE, RESP_OKAY
        if offset == REG_STATUS:
            return 1 | int(self.inject_armed) << 1, RESP_OKAY
        if offset == REG_INJECT_CONTROL:
            return int(self.inject_armed) | self.inject_target << 1, RESP_OKAY
        if offset == REG_INJECT_MASK_LOW:
            return self.inject_mask & MASK32, RESP_OKAY
        if offset == REG_INJECT_MASK_HIGH:
            return self.inject_mask >> 32, RESP_OKAY
        if offset in self.counters:
            return self.counters[offset], RESP_OKAY
        return 0, RESP_SLVERR

    def register_write(self, offset, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if offset == REG_INJECT_CONTROL:
            value = (int(self.inject_armed) | self.inject_target << 1) & ~mask | data & mask
            self.inject_target = bits(value, 1, 2)
            if value & 1:
                self.inject_armed = True
            return RESP_OKAY
        if offset == REG_INJECT_MASK_LOW:
            low = (self.inject_mask & MASK32) & ~mask | data & mask
            self.inject_mask = (self.inject_mask >> 32) << 32 | low
            return RESP_OKAY
        if offset == REG_INJECT_MASK_HIGH:
            high = (self.inject_mask >> 32) & ~mask | data & mask
            self.inject_mask = high << 32 | (self.inject_mask & MASK32)
            return RESP_OKAY
        if offset in self.counters:
            self.counters[offset] = 0
            return RESP_OKAY
        if offset in (REG_ID, REG_STATUS):
            return RESP_OKAY
        return RESP_SLVERR
