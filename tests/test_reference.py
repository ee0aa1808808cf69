"""Tests of the transaction-level reference model."""

import json
import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import stlb_reference as ref  # noqa: E402
from stlb_reference import Request, Shootdown, Stlb, WalkFill  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent / "cases"

READ = 1 << ref.ACCESS_READ
WRITE = 1 << ref.ACCESS_WRITE
PERM_READ_WRITE = 0b00011
PERM_ALL = 0b01111


def small_vpns(slice_, subbank, set_, count, start=1):
    """The first vpns above tag start that land in one set of one sub-bank."""
    found = []
    tag = start
    while len(found) < count:
        vpn = tag << 8 | set_
        if ref.bank_of(vpn) == (slice_, subbank):
            found.append(vpn)
        tag += 1
    return found


def miss_and_fill(model, request, ppn, perm=PERM_ALL, core=0, **fill_fields):
    """Miss, walk and fill one page; return the responses of the fill."""
    assert model.lookup(core, request) is None
    walk = model.take_walks()[-1]
    fill = WalkFill(walk.slice, walk.subbank, walk.entry, ppn, perm, **fill_fields)
    return model.walk_fill(fill)


class HashAndWords(unittest.TestCase):

    def test_hash_folds_twelve_groups(self):
        self.assertEqual(ref.bank_of(0), (0, 0))
        self.assertEqual(ref.bank_of(0b001), (1, 0))
        self.assertEqual(ref.bank_of(0b110), (2, 1))
        self.assertEqual(ref.bank_of(0b011 << 33), (3, 0))
        self.assertEqual(ref.bank_of(0b111 | 0b111 << 3), (0, 0))
        self.assertEqual(ref.bank_of(0xFFFFFFFFF), (0, 0))

    def test_request_packing(self):
        request = Request(vpn=0x123456789, asid=0xBEEF, eid=0x5A, id=0xC3, access=0b101, user=True)
        word = request.pack()
        self.assertLess(word, 1 << 72)
        self.assertEqual(word >> 71, 1)
        self.assertEqual(Request.unpack(word), request)

    def test_response_packing(self):
        response = ref.Response(id=0x81, status=ref.STATUS_RETRY, bank=5, ppn=0xABCDEF1,
                                perm=0b10101, large_page=True, corrected=True)
        word = response.pack()
        self.assertLess(word, 1 << 48)
        self.assertEqual(word >> 45, 5)
        self.assertEqual(ref.Response.unpack(word), response)

    def test_fill_packing(self):
        fill = WalkFill(3, 1, 9, 0xFFFFFFF, 0b11111, fault=True, large_page=False,
                        global_page=True, enclave=True)
        word = fill.pack()
        self.assertLess(word, 1 << 44)
        self.assertEqual(WalkFill.unpack(word), fill)

    def test_data_word_parity_is_even(self):
        word = ref.data_word(0b00011, 0x0000001)
        self.assertEqual(ref.parity(word), 0)
        self.assertEqual(word >> 33, 1)


class LookupsAndFills(unittest.TestCase):

    def setUp(self):
        self.model = Stlb()

    def test_miss_fill_then_hit(self):
        vpn = 0x000012345
        request = Request(vpn, asid=7, eid=0, id=3)
        answers = miss_and_fill(self.model, request, ppn=0x0ABCDE, perm=PERM_READ_WRITE, core=2)
        self.assertEqual(len(answers), 1)
        core, response = answers[0]
        self.assertEqual(core, 2)
        self.assertEqual((response.status, response.ppn, response.id), (ref.STATUS_HIT, 0x0ABCDE, 3))
        slice_, subbank = ref.bank_of(vpn)
        self.assertEqual(response.bank, slice_ << 1 | subbank)

        again = self.model.lookup(0, Request(vpn, asid=7, eid=0, id=4, access=WRITE))
        self.assertEqual((again.status, again.ppn, again.large_page), (ref.STATUS_HIT, 0x0ABCDE, False))

    def test_response_names_its_sub_bank(self):
        vpn = small_vpns(3, 1, 0x33, 1)[0]
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x33)
        self.assertEqual(self.model.lookup(0, Request(vpn, 0, 0)).bank, 0b111)

    def test_asid_and_global_match(self):
        vpn = 0x000000777
        miss_and_fill(self.model, Request(vpn, asid=1, eid=0), ppn=0x100)
        self.assertIsNone(self.model.lookup(0, Request(vpn, asid=2, eid=0)))
        other = Request(0x000000778, asid=1, eid=0)
        miss_and_fill(self.model, other, ppn=0x200, global_page=True)
        self.assertEqual(self.model.lookup(0, Request(0x000000778, asid=9, eid=0)).status, ref.STATUS_HIT)

    def test_merge_sends_one_walk(self):
        vpn = 0x000004000
        self.assertIsNone(self.model.lookup(1, Request(vpn, 5, 0, id=1)))
        self.assertIsNone(self.model.lookup(6, Request(vpn, 5, 0, id=2)))
        walks = self.model.take_walks()
        self.assertEqual(len(walks), 1)
        fill = WalkFill(walks[0].slice, walks[0].subbank, walks[0].entry, 0x77, PERM_ALL)
        answers = self.model.walk_fill(fill)
        self.assertEqual([(core, response.id) for core, response in answers], [(1, 1), (6, 2)])
        self.assertEqual(self.model.register_read(ref.REG_COUNT_WALKS)[0], 1)

    def test_pseudo_lru_victim(self):
        vpns = small_vpns(1, 0, 0x21, 5)
        for index, vpn in enumerate(vpns[:4]):
            miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x1000 + index)

        # way 0 used last: the tree points to ways 2 and 3, and way 3 was filled after way 2
        self.assertEqual(self.model.lookup(0, Request(vpns[0], 0, 0)).status, ref.STATUS_HIT)
        miss_and_fill(self.model, Request(vpns[4], 0, 0), ppn=0x2000)
        present = [self.model.lookup(0, Request(vpn, 0, 0)) is not None for vpn in vpns[:4]]
        self.assertEqual(present, [True, True, False, True])

    def test_invalid_way_before_lru(self):
        vpns = small_vpns(2, 1, 0x05, 5)
        for index, vpn in enumerate(vpns[:4]):
            miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x300 + index)
        self.model.shootdown(Shootdown(ref.SD_INV_PAGE, addr=vpns[3], asid=0))
        miss_and_fill(self.model, Request(vpns[4], 0, 0), ppn=0x400)
        for vpn in vpns[:3] + vpns[4:]:
            self.assertEqual(self.model.lookup(0, Request(vpn, 0, 0)).status, ref.STATUS_HIT)

    def test_second_fill_of_a_page_makes_no_copy(self):
        # DR-7: two misses to one 4 KB page around a fill
        vpn = small_vpns(0, 1, 0x40, 1)[0]
        request = Request(vpn, 3, 0)
        miss_and_fill(self.model, request, ppn=0x500)
        self.model.lookup(0, request)
        slice_, subbank = ref.bank_of(vpn)
        self.model.slices[slice_].subbanks[subbank].misses[0] = ref.MissEntry(vpn, 3, 0, [(0, request)])
        self.model.outstanding.add((slice_, subbank, 0))
        self.model.walk_fill(WalkFill(slice_, subbank, 0, 0x500, PERM_ALL))
        tags = self.model.slices[slice_].subbanks[subbank].tags[0x40]
        self.assertEqual(sum(word.entry.valid for word in tags), 1)

    def test_full_miss_queue_is_a_protocol_error(self):
        vpns = small_vpns(0, 0, 0x10, 17)
        for vpn in vpns[:16]:
            self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 0)))
        with self.assertRaises(ref.ProtocolError):
            self.model.lookup(0, Request(vpns[16], 0, 0))

    def test_fill_without_walk_is_a_protocol_error(self):
        # the miss entry exists, but its walk request was never taken
        self.assertIsNone(self.model.lookup(0, Request(0, 0, 0)))
        with self.assertRaises(ref.ProtocolError):
            self.model.walk_fill(WalkFill(0, 0, 0, 0x1, PERM_ALL))


class LargePages(unittest.TestCase):

    def setUp(self):
        self.model = Stlb()

    def test_large_hit_keeps_low_vpn_bits(self):
        vpn = 0x000ABC123
        miss_and_fill(self.model, Request(vpn, 1, 0), ppn=0x5555000, large_page=True)
        other = next(vpn ^ low for low in range(1, 512)
                     if ref.bank_of(vpn ^ low)[0] == ref.bank_of(vpn)[0])
        response = self.model.lookup(0, Request(other, 1, 0))
        self.assertEqual(response.ppn, 0x5555000 >> 9 << 9 | other & 0x1FF)
        response = self.model.lookup(0, Request(vpn, 1, 0))
        self.assertEqual((response.large_page, response.ppn), (True, 0x5555000 >> 9 << 9 | vpn & 0x1FF))

    def test_two_misses_in_one_large_page_make_one_entry(self):
        # DR-7: both lookups fall in one slice but in different sub-banks
        base = 0x000A00000
        pair = None
        for low in range(512):
            for other in range(low + 1, 512):
                a, b = base | low, base | other
                if ref.bank_of(a)[0] == ref.bank_of(b)[0] and ref.bank_of(a)[1] != ref.bank_of(b)[1]:
                    pair = (a, b)
                    break
            if pair:
                break
        self.assertIsNone(self.model.lookup(0, Request(pair[0], 2, 0)))
        self.assertIsNone(self.model.lookup(1, Request(pair[1], 2, 0)))
        walks = self.model.take_walks()
        self.assertEqual(len(walks), 2)
        for walk in walks:
            self.model.walk_fill(WalkFill(walk.slice, walk.subbank, walk.entry, 0x1200000, PERM_ALL,
                                          large_page=True))
        slice_ = self.model.slices[ref.bank_of(pair[0])[0]]
        self.assertEqual(sum(entry.valid for entry in slice_.large), 1)

    def test_round_robin_after_the_array_is_full(self):
        slice_index = 2
        pages = []
        region = 1
        while len(pages) < 34:
            vpn = region << 9
            if ref.bank_of(vpn)[0] == slice_index:
                pages.append(vpn)
            region += 1
        for index, vpn in enumerate(pages):
            miss_and_fill(self.model, Request(vpn, 0, 0), ppn=(index + 1) << 9, large_page=True)
        present = [self.model.lookup(0, Request(vpn, 0, 0)) is not None for vpn in pages]
        self.assertEqual(present, [False, False] + [True] * 32)

    def test_large_enclave_fill_faults(self):
        answers = miss_and_fill(self.model, Request(0x000300000, 0, 4), ppn=0x40000,
                                large_page=True, enclave=True)
        self.assertEqual(answers[0][1].status, ref.STATUS_FAULT)
        self.assertIsNone(self.model.lookup(0, Request(0x000300000, 0, 4)))


class Checks(unittest.TestCase):

    def setUp(self):
        self.model = Stlb()

    def test_permission_faults(self):
        vpn = 0x000009999
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x42, perm=0b00001)
        self.assertEqual(self.model.lookup(0, Request(vpn, 0, 0, access=WRITE)).status, ref.STATUS_FAULT)
        self.assertEqual(self.model.lookup(0, Request(vpn, 0, 0, user=True)).status, ref.STATUS_FAULT)
        response = self.model.lookup(0, Request(vpn, 0, 0, access=READ))
        self.assertEqual((response.status, response.perm), (ref.STATUS_HIT, 0b00001))
        fault = self.model.lookup(0, Request(vpn, 0, 0, access=WRITE))
        self.assertEqual((fault.ppn, fault.perm), (0, 0))

    def test_enclave_page_needs_an_enclave(self):
        vpn = 0x000008888
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x43, enclave=True)
        self.assertEqual(self.model.lookup(0, Request(vpn, 0, 0)).status, ref.STATUS_FAULT)

    def test_fault_fill_is_not_cached(self):
        answers = miss_and_fill(self.model, Request(0x000007777, 0, 0), ppn=0, fault=True)
        self.assertEqual(answers[0][1].status, ref.STATUS_FAULT)
        self.assertIsNone(self.model.lookup(0, Request(0x000007777, 0, 0)))

    def test_dirty_bit_only_reported(self):
        vpn = 0x000006666
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x44, perm=0b10001)
        self.assertEqual(self.model.lookup(0, Request(vpn, 0, 0)).perm, 0b10001)


class Invalidations(unittest.TestCase):

    def setUp(self):
        self.model = Stlb()

    def test_page_invalidation(self):
        vpn = 0x000012000
        miss_and_fill(self.model, Request(vpn, 4, 0), ppn=0x10)
        ack = self.model.shootdown(Shootdown(ref.SD_INV_PAGE, addr=vpn, asid=4))
        self.assertEqual((ack.removed, ack.op), (1, ref.SD_INV_PAGE))
        self.assertIsNone(self.model.lookup(0, Request(vpn, 4, 0)))

    def test_page_invalidation_leaves_other_asids(self):
        vpn = 0x000012001
        miss_and_fill(self.model, Request(vpn, 4, 0), ppn=0x10)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_INV_PAGE, addr=vpn, asid=5)).removed, 0)
        self.assertEqual(self.model.lookup(0, Request(vpn, 4, 0)).status, ref.STATUS_HIT)

    def test_page_invalidation_reaches_large_copies_in_every_slice(self):
        base = 0x000600000
        slices = {}
        for low in range(512):
            slices.setdefault(ref.bank_of(base | low)[0], base | low)
        for vpn in slices.values():
            miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x800000, large_page=True, global_page=True)
        ack = self.model.shootdown(Shootdown(ref.SD_INV_PAGE, addr=base | 0x1FF, asid=3))
        self.assertEqual(ack.removed, 4)

    def test_asid_invalidation_keeps_global_pages(self):
        miss_and_fill(self.model, Request(0x000020000, 6, 0), ppn=0x20)
        miss_and_fill(self.model, Request(0x000020001, 6, 0), ppn=0x21, global_page=True)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_INV_ASID, asid=6)).removed, 0)
        self.assertIsNone(self.model.lookup(0, Request(0x000020000, 6, 0)))
        self.assertEqual(self.model.lookup(0, Request(0x000020001, 6, 0)).status, ref.STATUS_HIT)

    def test_enclave_and_all_invalidations(self):
        miss_and_fill(self.model, Request(0x000030000, 0, 9), ppn=0x30, enclave=True)
        miss_and_fill(self.model, Request(0x000030001, 0, 8), ppn=0x31, enclave=True)
        miss_and_fill(self.model, Request(0x000030002, 0, 0), ppn=0x32)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_INV_EID, eid=9)).removed, 0)
        self.assertIsNone(self.model.lookup(0, Request(0x000030000, 0, 9)))
        self.assertEqual(self.model.lookup(0, Request(0x000030001, 0, 8)).status, ref.STATUS_HIT)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_INV_ALL)).removed, 0)
        self.assertIsNone(self.model.lookup(0, Request(0x000030001, 0, 8)))
        self.assertIsNone(self.model.lookup(0, Request(0x000030002, 0, 0)))
        self.assertEqual(self.model.register_read(ref.REG_COUNT_SHOOTDOWNS)[0], 2)

    def test_removed_count_saturates(self):
        # twenty 2 MB entries of one region, one per eid, all in one slice
        vpn = 0x000A40000
        for eid in range(1, 21):
            miss_and_fill(self.model, Request(vpn, 1, eid), ppn=0x800000, large_page=True)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_INV_PAGE, addr=vpn, asid=1)).removed, 15)
        self.assertIsNone(self.model.lookup(0, Request(vpn, 1, 7)))

    def test_invalidation_marks_a_waiting_miss(self):
        # protocol case P1
        vpn = 0x000050000
        self.assertIsNone(self.model.lookup(0, Request(vpn, 2, 0)))
        walk = self.model.take_walks()[0]
        self.model.shootdown(Shootdown(ref.SD_INV_PAGE, addr=vpn, asid=2))
        answers = self.model.walk_fill(WalkFill(walk.slice, walk.subbank, walk.entry, 0x99, PERM_ALL))
        self.assertEqual(answers[0][1].status, ref.STATUS_RETRY)
        self.assertIsNone(self.model.lookup(0, Request(vpn, 2, 0)))

    def test_mark_ignores_the_asid(self):
        # protocol case P2: a global 2 MB page, invalidated from another ASID
        vpn = 0x000060010
        self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 0)))
        walk = self.model.take_walks()[0]
        self.model.shootdown(Shootdown(ref.SD_INV_PAGE, addr=vpn ^ 0x1, asid=1))
        answers = self.model.walk_fill(WalkFill(walk.slice, walk.subbank, walk.entry, 0x600000, PERM_ALL,
                                                large_page=True, global_page=True))
        self.assertEqual(answers[0][1].status, ref.STATUS_RETRY)
        self.assertIsNone(self.model.lookup(0, Request(vpn, 1, 0)))

    def test_after_acknowledge_nothing_old_hits(self):
        # protocol cases P7 and P8 at transaction level
        vpn = 0x000070000
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x70)
        self.model.shootdown(Shootdown(ref.SD_INV_PAGE, addr=vpn, asid=0))
        self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 0)))


class Blocks(unittest.TestCase):

    # two enclave pages in different reverse sets
    page_a = 0x0066601
    page_b = 0x0077702

    def setUp(self):
        self.model = Stlb()

    def reverse_entries(self, ppn):
        row = self.model.reverse[ppn & 0xFF]
        return [word for word in row if word >> 33 and (word >> 13) & 0xFFFFF == ppn >> 8]

    def test_block_removes_every_copy(self):
        ppn = 0x0012345
        first = 0x000080000
        second = next(vpn for vpn in range(first + 1, first + 64)
                      if ref.bank_of(vpn) != ref.bank_of(first))
        miss_and_fill(self.model, Request(first, 0, 3), ppn=ppn, enclave=True)
        miss_and_fill(self.model, Request(second, 0, 3), ppn=ppn, enclave=True)
        self.assertEqual(len(self.reverse_entries(ppn)), 2)
        ack = self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=ppn))
        self.assertEqual((ack.removed, ack.op), (2, ref.SD_BLOCK))
        self.assertEqual(self.reverse_entries(ppn), [])
        self.assertIsNone(self.model.lookup(0, Request(first, 0, 3)))
        self.assertIsNone(self.model.lookup(0, Request(second, 0, 3)))

    def test_only_enclave_fills_enter_the_reverse_index(self):
        miss_and_fill(self.model, Request(0x000081000, 0, 0), ppn=0x0022222)
        self.assertEqual(self.reverse_entries(0x0022222), [])
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_REMOVE, addr=0x0022222)).removed, 0)

    def test_every_removal_removes_the_reverse_entry(self):
        ppn = 0x0033333
        vpns = small_vpns(3, 1, 0x12, 5)
        miss_and_fill(self.model, Request(vpns[0], 0, 2), ppn=ppn, enclave=True)
        self.model.shootdown(Shootdown(ref.SD_INV_EID, eid=2))
        self.assertEqual(self.reverse_entries(ppn), [])

        # eviction by a fill
        miss_and_fill(self.model, Request(vpns[0], 0, 2), ppn=ppn, enclave=True)
        for index, vpn in enumerate(vpns[1:]):
            miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x100 + index)
        self.assertEqual(self.reverse_entries(ppn), [])

    def test_block_memory_stops_an_outstanding_fill(self):
        # protocol case P4
        ppn = 0x0044444
        vpn = 0x000090000
        self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 1)))
        walk = self.model.take_walks()[0]
        self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=ppn))
        answers = self.model.walk_fill(WalkFill(walk.slice, walk.subbank, walk.entry, ppn, PERM_ALL,
                                                enclave=True))
        self.assertEqual(answers[0][1].status, ref.STATUS_RETRY)
        self.assertEqual(self.reverse_entries(ppn), [])

        # a walk sent after the block is cached
        miss_and_fill(self.model, Request(vpn, 0, 1), ppn=ppn, enclave=True)
        self.assertEqual(self.model.lookup(0, Request(vpn, 0, 1)).status, ref.STATUS_HIT)

    def test_block_cancels_a_held_fill(self):
        ppn = 0x0045454
        vpn = 0x000091000
        self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 1)))
        walk = self.model.take_walks()[0]
        self.model.accept_fill(WalkFill(walk.slice, walk.subbank, walk.entry, ppn, PERM_ALL, enclave=True))
        self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=ppn))
        answers = self.model.deliver_fills()
        self.assertEqual(answers[0][1].status, ref.STATUS_RETRY)
        self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 1)))

    def test_block_after_a_written_fill(self):
        # protocol case P3 at transaction level
        ppn = 0x0055555
        vpn = 0x0000A0000
        miss_and_fill(self.model, Request(vpn, 0, 1), ppn=ppn, enclave=True)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=ppn)).removed, 1)
        self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 1)))

    def stale_entry_of_b(self):
        """Protocol case P5 as built: A is written, B evicts A from way 0,
        and a block of A that read the reverse index before A's removal
        report invalidates way 0, which now holds B."""
        vpns = small_vpns(1, 1, 0x5A, 5)
        miss_and_fill(self.model, Request(vpns[0], 0, 1), ppn=self.page_a, enclave=True)
        word_a = self.reverse_entries(self.page_a)[0]
        for index, vpn in enumerate(vpns[1:4]):
            miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0x900 + index)
        miss_and_fill(self.model, Request(vpns[4], 0, 1), ppn=self.page_b, enclave=True)
        self.assertEqual(self.reverse_entries(self.page_a), [])
        self.model.invalidate_location(word_a)
        return vpns

    def test_stale_location_removes_another_page(self):
        vpns = self.stale_entry_of_b()
        self.assertIsNone(self.model.lookup(0, Request(vpns[4], 0, 1)))
        self.assertEqual(len(self.reverse_entries(self.page_b)), 1)

        # B comes back to way 0 and takes its own stale entry again
        walk = self.model.take_walks()[0]
        self.model.walk_fill(WalkFill(walk.slice, walk.subbank, walk.entry, self.page_b, PERM_ALL,
                                      enclave=True))
        self.assertEqual(len(self.reverse_entries(self.page_b)), 1)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=self.page_b)).removed, 1)
        self.assertIsNone(self.model.lookup(0, Request(vpns[4], 0, 1)))

    def test_stale_victim_removes_the_page_at_its_location(self):
        vpns = self.stale_entry_of_b()
        page_d = small_vpns(1, 1, 0x5A, 1, start=(vpns[4] >> 8) + 1)[0]
        miss_and_fill(self.model, Request(page_d, 0, 0), ppn=0xD0D)
        self.assertEqual(self.model.lookup(0, Request(page_d, 0, 0)).status, ref.STATUS_HIT)

        # sixteen more pages of B's reverse set; the last one evicts B's stale entry
        for index in range(1, 17):
            miss_and_fill(self.model, Request(0x0000C0000 + index * 0x101, 0, 7),
                          ppn=index << 8 | (self.page_b & 0xFF), enclave=True)
        self.assertEqual(self.model.register_read(ref.REG_COUNT_REVERSE_EVICTIONS)[0], 1)
        self.assertEqual(self.reverse_entries(self.page_b), [])
        self.assertIsNone(self.model.lookup(0, Request(page_d, 0, 0)))

    def test_block_count_saturates(self):
        ppn = 0x00123AB
        vpns = [0x0000F0000 + index * 0x101 for index in range(17)]
        for vpn in vpns:
            miss_and_fill(self.model, Request(vpn, 0, 3), ppn=ppn, enclave=True)
        self.assertEqual(len(self.reverse_entries(ppn)), 16)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_REMOVE, addr=ppn)).removed, 15)
        for vpn in vpns:
            self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 3)))

    def test_remembered_page_stops_a_later_walk(self):
        older = Request(0x0000E1000, 0, 0)
        self.assertIsNone(self.model.lookup(0, older))
        first = self.model.take_walks()[0]
        ppn = 0x0046464
        self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=ppn))

        # walked after the block, but the page stays remembered until the older walk is back
        vpn = 0x0000E2000
        answers = miss_and_fill(self.model, Request(vpn, 0, 1), ppn=ppn, enclave=True)
        self.assertEqual(answers[0][1].status, ref.STATUS_RETRY)
        self.model.walk_fill(WalkFill(first.slice, first.subbank, first.entry, 0xE1, PERM_ALL))
        answers = miss_and_fill(self.model, Request(vpn, 0, 1), ppn=ppn, enclave=True)
        self.assertEqual(answers[0][1].status, ref.STATUS_HIT)

    def test_fifth_remembered_block_waits(self):
        self.assertIsNone(self.model.lookup(0, Request(0x0000E3000, 0, 0)))
        walk = self.model.take_walks()[0]
        for index in range(4):
            self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=0x0050000 + index))
        with self.assertRaises(ref.ProtocolError):
            self.model.shootdown(Shootdown(ref.SD_INV_ALL))
        self.model.walk_fill(WalkFill(walk.slice, walk.subbank, walk.entry, 0xE3, PERM_ALL))
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=0x0050004)).op, ref.SD_BLOCK)

    def test_full_reverse_set_evicts_a_forward_copy(self):
        ppns = [(index << 8) | 0x3C for index in range(1, 18)]
        vpns = [0x0000C0000 + index * 0x101 for index in range(17)]
        for vpn, ppn in zip(vpns, ppns):
            miss_and_fill(self.model, Request(vpn, 0, 7), ppn=ppn, enclave=True)
        self.assertEqual(self.model.register_read(ref.REG_COUNT_REVERSE_EVICTIONS)[0], 1)
        self.assertIsNone(self.model.lookup(0, Request(vpns[0], 0, 7)))
        for vpn in vpns[1:]:
            self.assertEqual(self.model.lookup(0, Request(vpn, 0, 7)).status, ref.STATUS_HIT)
        self.assertEqual(len([w for w in self.model.reverse[0x3C] if w >> 33]), 16)


class ErrorsAndRegisters(unittest.TestCase):

    def setUp(self):
        self.model = Stlb()

    def arm(self, target, mask):
        self.model.register_write(ref.REG_INJECT_MASK_LOW, mask & ref.MASK32)
        self.model.register_write(ref.REG_INJECT_MASK_HIGH, mask >> 32)
        self.model.register_write(ref.REG_INJECT_CONTROL, 1 | target << 1)

    def test_corrected_tag_then_write_back(self):
        vpn = 0x0000D0000
        self.arm(ref.INJECT_TAG, 1 << 40)
        self.assertEqual(self.model.register_read(ref.REG_STATUS)[0], 0b11)
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0xD0)
        self.assertEqual(self.model.register_read(ref.REG_STATUS)[0], 0b01)
        first = self.model.lookup(0, Request(vpn, 0, 0))
        self.assertEqual((first.status, first.corrected, first.ppn), (ref.STATUS_HIT, True, 0xD0))
        self.model.idle_cycle()
        second = self.model.lookup(0, Request(vpn, 0, 0))
        self.assertFalse(second.corrected)
        self.assertEqual(self.model.register_read(ref.REG_COUNT_CORRECTED)[0], 1)

    def test_write_back_never_restores_an_invalidated_entry(self):
        # protocol case P6
        vpn = 0x0000D1000
        self.arm(ref.INJECT_TAG, 1 << 3)
        miss_and_fill(self.model, Request(vpn, 0, 1), ppn=0xD1, enclave=True)
        self.assertTrue(self.model.lookup(0, Request(vpn, 0, 1)).corrected)
        self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=0xD1))
        self.model.idle_cycle()
        self.assertIsNone(self.model.lookup(0, Request(vpn, 0, 1)))

    def test_double_tag_error(self):
        vpn = 0x0000D2000
        self.arm(ref.INJECT_TAG, 0b11)
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0xD2)
        other = small_vpns(*ref.bank_of(vpn), vpn & 0xFF, 1, start=(vpn >> 8) + 1)[0]
        self.assertEqual(self.model.lookup(0, Request(other, 0, 0)).status, ref.STATUS_ERROR)
        self.assertEqual(self.model.register_read(ref.REG_COUNT_UNCORRECTABLE)[0], 1)
        self.model.shootdown(Shootdown(ref.SD_INV_ALL))
        self.assertIsNone(self.model.lookup(0, Request(other, 0, 0)))

    def test_data_parity_error(self):
        vpn = 0x0000D3000
        self.arm(ref.INJECT_DATA, 1 << 5)
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0xD3)
        response = self.model.lookup(0, Request(vpn, 0, 0))
        self.assertEqual((response.status, response.ppn), (ref.STATUS_ERROR, 0))

    def test_even_data_flips_pass_parity(self):
        vpn = 0x0000D4000
        self.arm(ref.INJECT_DATA, 0b11)
        miss_and_fill(self.model, Request(vpn, 0, 0), ppn=0xD4)
        self.assertEqual(self.model.lookup(0, Request(vpn, 0, 0)).ppn, 0xD4 ^ 0b11)

    def test_injection_waits_for_a_cached_fill(self):
        self.arm(ref.INJECT_TAG, 1)
        miss_and_fill(self.model, Request(0x0000D5000, 0, 0), ppn=0, fault=True)
        miss_and_fill(self.model, Request(0x0000D6000, 0, 0), ppn=0x100000, large_page=True)
        self.assertEqual(self.model.register_read(ref.REG_INJECT_CONTROL)[0], 1)
        miss_and_fill(self.model, Request(0x0000D7000, 0, 0), ppn=0xD7)
        self.assertEqual(self.model.register_read(ref.REG_INJECT_CONTROL)[0], 0)

    def test_reverse_word_injection(self):
        ppn = 0x00088AA
        self.arm(ref.INJECT_REVERSE, 1 << 33)
        miss_and_fill(self.model, Request(0x0000D8000, 0, 1), ppn=ppn, enclave=True)
        self.assertEqual(self.model.shootdown(Shootdown(ref.SD_BLOCK, addr=ppn)).removed, 0)

    def test_register_map(self):
        self.assertEqual(self.model.register_read(ref.REG_ID), (0x53544C42, ref.RESP_OKAY))
        self.assertEqual(self.model.register_read(0x00C), (0, ref.RESP_SLVERR))
        self.assertEqual(self.model.register_write(0x040, 1), ref.RESP_SLVERR)
        self.assertEqual(self.model.register_write(ref.REG_ID, 1), ref.RESP_OKAY)
        self.model.register_write(ref.REG_INJECT_MASK_LOW, 0xAABBCCDD)
        self.model.register_write(ref.REG_INJECT_MASK_LOW, 0x11223344, strobe=0b0100)
        self.assertEqual(self.model.register_read(ref.REG_INJECT_MASK_LOW)[0], 0xAA22CCDD)
        self.model.register_write(ref.REG_INJECT_CONTROL, 0b100)
        self.assertEqual(self.model.register_read(ref.REG_INJECT_CONTROL)[0], 0b100)

    def test_counters_clear_on_any_write(self):
        miss_and_fill(self.model, Request(0x0000D9000, 0, 0), ppn=0xD9)
        self.assertEqual(self.model.register_read(ref.REG_COUNT_WALKS)[0], 1)
        self.model.register_write(ref.REG_COUNT_WALKS, 0x12345678, strobe=0b0001)
        self.assertEqual(self.model.register_read(ref.REG_COUNT_WALKS)[0], 0)

    def test_counters_wrap(self):
        self.model.counters[ref.REG_COUNT_SHOOTDOWNS] = ref.MASK32
        self.model.shootdown(Shootdown(ref.SD_INV_ALL))
        self.assertEqual(self.model.register_read(ref.REG_COUNT_SHOOTDOWNS)[0], 0)


class ProtocolCases(unittest.TestCase):
    """The counterexamples of the protocol models, replayed from tests/cases."""

    def test_cases(self):
        cases = json.loads((CASES / "protocol_cases.json").read_text())
        self.assertTrue(cases)
        for case in cases:
            with self.subTest(case=case["case"]):
                run_case(self, case)


def run_case(test, case):
    model = Stlb()
    walks = {}
    for step in case["steps"]:
        kind = step["do"]
        if kind == "lookup":
            request = Request(int(step["vpn"], 0), step["asid"], step["eid"], id=step.get("id", 0))
            response = model.lookup(step.get("core", 0), request)
            for walk in model.take_walks():
                walks[step["name"]] = walk
            expect = step.get("expect")
            if expect == "miss":
                test.assertIsNone(response, step)
            elif expect is not None:
                test.assertIsNotNone(response, step)
                test.assertEqual(response.status, getattr(ref, "STATUS_" + expect), step)
                if "ppn" in step:
                    test.assertEqual(response.ppn, int(step["ppn"], 0), step)
        elif kind == "fill":
            walk = walks.pop(step["walk"])
            fill = WalkFill(walk.slice, walk.subbank, walk.entry, int(step["ppn"], 0), step.get("perm", 15),
                            large_page=step.get("large", False), global_page=step.get("global", False),
                            enclave=step.get("enclave", False))
            answers = model.walk_fill(fill)
            if "expect" in step:
                test.assertEqual([response.status for core, response in answers],
                                 [getattr(ref, "STATUS_" + step["expect"])] * len(answers), step)
        elif kind == "shootdown":
            ack = model.shootdown(Shootdown(getattr(ref, step["op"]), addr=int(step["addr"], 0),
                                            asid=step.get("asid", 0), eid=step.get("eid", 0)))
            if "removed" in step:
                test.assertEqual(ack.removed, step["removed"], step)
        elif kind == "arm":
            model.register_write(ref.REG_INJECT_MASK_LOW, int(step["mask"], 0) & ref.MASK32)
            model.register_write(ref.REG_INJECT_MASK_HIGH, int(step["mask"], 0) >> 32)
            model.register_write(ref.REG_INJECT_CONTROL, 1 | getattr(ref, step["target"]) << 1)
        elif kind == "idle":
            model.idle_cycle()
        else:
            raise ValueError("unknown step " + kind)


if __name__ == "__main__":
    unittest.main()
