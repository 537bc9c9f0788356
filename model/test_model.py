# ----------------------------------------------------------------------------
# test_model.py  Unit tests of the Kildare-TLB reference model
# ----------------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlb_model as model                                   # noqa: E402
import tlb_perf as perf                                     # noqa: E402
from tlb_model import (                                     # noqa: E402
    SIZE_4K, SIZE_64K, SIZE_2M, SCOPE_PAGE, SCOPE_CONTEXT, SCOPE_ALL,
    Fill, PageTable, StreamTlb, Translation, Tlb,
)

# ---------------------------------------------------------------- variants known to be wrong


class FaultBeforeStaleTlb(Tlb):
    """Lets a fault status win over a stale mark."""

    def fill_stale(self, fill, owner):
        return super().fill_stale(fill, owner) and fill.fault() is None


class WakeAllTlb(Tlb):
    """Gives a free entry to the first miss at P3 and wakes every retried warp at each freed entry."""

    def may_allocate(self, port, warp):
        return True

    def retry_wake(self, free=None):
        pass

    def free_waking(self, index, kind):
        super().free_waking(index, kind)
        for port, parked in enumerate(self.parked):
            for warp, entry in enumerate(parked):
                if entry is not None and entry.state == "retry":
                    self.wake(port, warp, model.WAKE_PLAIN)


class HoldEverythingBlock(perf.Block):
    """Holds the L stage at a reserved edge whatever it holds."""

    def holds(self, number, answers, edge, popped):
        return edge in self.ports[number].reserved or super().holds(number, answers, edge, popped)


def answer(ppn, size, va, perm=0b011):
    return model.compose_pa(ppn, size, va), model.perm_fault(perm)

# ---------------------------------------------------------------- fields and words


class FieldTest(unittest.TestCase):

    def test_physical_address(self):
        va = 0x0123_4567_89AB
        self.assertEqual(model.compose_pa(0x0ABCDEF, SIZE_4K, va), 0x0ABCDEF9AB)
        self.assertEqual(model.compose_pa(0x0ABCDEF, SIZE_64K, va), 0xABCDE89AB)
        self.assertEqual(model.compose_pa(0x0ABCDEF, SIZE_2M, va), 0xABCC789AB)

    def test_l1_words(self):
        l1 = model.L1()
        cases = (
            (Translation(5, 0x9_8765_4321, SIZE_4K, 0x0ABCDEF, 0b101), 3, (3, 7)),
            (Translation(9, 0x9_8765_4320, SIZE_64K, 0x0ABCDE0, 0b011), 2, (10,)),
            (Translation(12, 0x9_8765_4200, SIZE_2M, 0x0ABCC00, 0b111), 1, (13,)),
        )
        for translation, way, macros in cases:
            l1.write(translation, way)
            for macro in macros:
                word = l1.readback(macro, model.set_index(translation.vpn, translation.size))
                self.assertEqual(model.parity(word), 0, f"macro {macro} parity")
            probe = l1.probe(translation.ctx, translation.vpn | 1)
            self.assertEqual(probe.hit, translation)
            self.assertFalse(probe.parity_error)
        word_64k = l1.readback(10, 0x32)
        self.assertEqual(word_64k >> 56 & 1, 1)
        self.assertEqual(word_64k >> 58, 0)
        word_2m = l1.readback(13, 0x21)
        self.assertEqual(word_2m >> 46 & 1, 1)
        self.assertEqual(word_2m >> 48, 0)

    def test_workload_streams(self):
        first = [model.Xorshift(seed).draw() for seed in model.SEEDS]
        self.assertEqual(first, [0xE124B63A, 0x510C4619])
        mixed = model.workload("mixed", 1)
        self.assertEqual([next(mixed) for _ in range(3)],
                         [(0, 1, 0x4053E), (1, 1, 0x418B5), (2, 1, 0x1000042D237)])
        l1 = model.workload("l1", 1)
        self.assertEqual(next(l1), (0, 1, 0x1020619))

# ---------------------------------------------------------------- L0 and filters


class L0Test(unittest.TestCase):

    def page(self, number, size=SIZE_4K, ctx=1):
        return Translation(ctx, number << model.PAGE_SHIFT[size], size, number << 4, 0b011)

    def test_victim_order(self):
        tlb = Tlb(12)
        written = [tlb.l0_commit([], self.page(number)) for number in range(12)]
        self.assertEqual(written, list(range(12)))
        self.assertEqual(tlb.l0.recent, [False] * 11 + [True])
        self.assertEqual(tlb.l0_commit([], self.page(12)), 0)
        tlb.l0_commit([(0, 0, 1)], None)
        self.assertEqual(tlb.l0_commit([], self.page(13)), 2)

    def test_same_page_overwrite(self):
        tlb = Tlb(12)
        for number in range(6):
            tlb.l0_commit([], self.page(number))
        again = Translation(1, 4, SIZE_4K, 0x777, 0b001)
        self.assertEqual(tlb.l0_commit([], again), 4)
        self.assertEqual(tlb.l0.search(1, 4), 4)
        self.assertEqual(tlb.l0.entries[4], again)

    def test_filter_pointer_cleared(self):
        tlb = Tlb(12)
        for number in range(12):
            tlb.l0_commit([], self.page(number))
        tlb.l0_commit([(1, 7, 0)], self.page(40))
        self.assertIsNone(tlb.filter_probe(1, 7, 1, 0))
        tlb.l0_commit([(1, 7, 3)], None)
        self.assertEqual(tlb.filter_probe(1, 7, 1, 3), 3)

# ---------------------------------------------------------------- miss queue and fills


class QueueTest(unittest.TestCase):

    def test_retry_when_full(self):
        table = PageTable()
        for number in range(17):
            table.map(1, 0x100 + number, 0x500 + number, SIZE_4K, 0b011)
        block = StreamTlb(table)
        for warp in range(17):
            self.assertIsNone(block.start(0, warp, 1, (0x100 + warp) << 12))
        self.assertEqual(block.tlb.parked[0][16].state, "retry")
        sent = [block.send() for _ in range(16)]
        self.assertIsNone(block.send())
        block.fill(table.walk(*sent[0][:2]))
        given = block.replay()
        self.assertEqual(given, {(0, 0): answer(0x500, SIZE_4K, 0x100 << 12)})
        self.assertEqual(block.tlb.parked[0][16].state, "parked")
        self.assertEqual(block.send()[1], 0x110)

    def test_retried_requests_take_turns(self):
        table = PageTable()
        for number in range(20):
            table.map(1, 0x100 + number, 0x500 + number, SIZE_4K, 0b011)
        block = StreamTlb(table)
        tlb = block.tlb
        for warp in range(17):
            self.assertIsNone(block.start(0, warp, 1, (0x100 + warp) << 12))
        self.assertEqual(tlb.retried[0], {16: 0})
        sent = [block.send() for _ in range(16)]

        # A new miss waits behind the retried one although an entry is free
        block.fill(table.walk(*sent[0][:2]))
        self.assertIsNone(block.start(1, 0, 1, 0x111 << 12))
        self.assertEqual(tlb.parked[1][0].state, "retry")
        block.replay()
        self.assertEqual(tlb.parked[0][16].state, "parked")
        self.assertEqual((tlb.turn_point[0], tlb.last_port), (16, 0))
        self.assertEqual(tlb.retried[1], {0: 1})

        # With both ports retried, tex takes the next entry
        self.assertIsNone(block.start(0, 17, 1, 0x112 << 12))
        block.fill(table.walk(*sent[1][:2]))
        block.replay()
        self.assertEqual(tlb.parked[0][17].state, "retry")
        self.assertEqual(tlb.parked[1][0].state, "parked")
        self.assertEqual(tlb.retried, [{17: 1}, {}])

    def test_retry_load_bound(self):
        self.assertLessEqual(perf.retry_load(58, 20000)[1], 63)
        self.assertGreater(perf.retry_load(58, 20000, WakeAllTlb())[1], 63)

    def test_merge_and_large_fill(self):
        table = PageTable()
        table.map(3, 0x200, 0x1000, SIZE_2M, 0b011)
        block = StreamTlb(table)
        self.assertIsNone(block.start(0, 4, 3, 0x200 << 12))
        self.assertIsNone(block.start(1, 4, 3, 0x200 << 12 | 8))
        self.assertIsNone(block.start(1, 5, 3, 0x2A0 << 12))
        self.assertEqual(block.tlb.queue.occupancy(), 2)
        self.assertEqual(block.send(), (3, 0x200, 0b11))
        block.fill(table.walk(3, 0x200))
        self.assertEqual(block.tlb.queue.occupancy(), 0)
        self.assertEqual(len(block.replay()), 3)

    def test_leftover_large_page_fill(self):
        table = PageTable()
        table.map(3, 0x200, 0x1000, SIZE_2M, 0b011)
        block = StreamTlb(table)
        self.assertIsNone(block.start(0, 0, 3, 0x200 << 12))
        self.assertIsNone(block.start(0, 1, 3, 0x201 << 12))
        block.send()
        block.send()
        old_second = table.walk(3, 0x201)
        block.fill(table.walk(3, 0x200))
        self.assertEqual(len(block.replay()), 2)

        table.map(3, 0x200, 0x2000, SIZE_2M, 0b011)
        block.invalidate(SCOPE_PAGE, 3, 0x200)
        self.assertIsNone(block.start(0, 2, 3, 0x201 << 12))
        block.fill(old_second)
        self.assertEqual(block.replay(), {})
        sent = block.send()
        block.fill(table.walk(*sent[:2]))
        self.assertEqual(block.replay(), {(0, 2): answer(0x2000, SIZE_2M, 0x201 << 12)})

    def test_context_invalidation_marks_stale(self):
        table = PageTable()
        table.map(3, 0x345, 0x111, SIZE_4K, 0b011)
        block = StreamTlb(table)
        self.assertIsNone(block.start(1, 9, 3, 0x345 << 12))
        block.send()
        old = table.walk(3, 0x345)
        table.map(3, 0x345, 0x222, SIZE_4K, 0b011)
        block.invalidate(SCOPE_CONTEXT, 3)
        block.fill(old)
        self.assertEqual(block.replay(), {})
        self.assertEqual(block.request(1, 9, 3, 0x345 << 12), answer(0x222, SIZE_4K, 0x345 << 12))

    def stale_fault_case(self, block):
        table = block.page_table
        self.assertIsNone(block.start(0, 0, 3, 0x345 << 12))
        block.send()
        unmapped = table.walk(3, 0x345)
        block.invalidate(SCOPE_PAGE, 3, 0x345)
        table.map(3, 0x345, 0x777, SIZE_4K, 0b011)
        self.assertIsNone(block.start(0, 1, 3, 0x345 << 12 | 0x10))
        block.fill(unmapped)
        while (0, 1) not in block.answers:
            if not block.replay():
                sent = block.send()
                block.fill(table.walk(*sent[:2]))
        return block.answers[(0, 1)]

    def test_stale_wins_over_fault(self):
        reference = StreamTlb(PageTable())
        expected = answer(0x777, SIZE_4K, 0x345 << 12 | 0x10)
        self.assertEqual(self.stale_fault_case(reference), expected)

        wrong = StreamTlb(PageTable())
        wrong.tlb = FaultBeforeStaleTlb()
        self.assertNotEqual(self.stale_fault_case(wrong), expected)

    def test_both_levels_disabled(self):
        table = PageTable()
        table.map(2, 0x10, 0x99, SIZE_64K, 0b111)
        block = StreamTlb(table, ctrl=model.CTRL_FILTER | model.CTRL_COUNT)
        self.assertEqual(block.request(0, 3, 2, 0x13 << 12), answer(0x99, SIZE_64K, 0x13 << 12, 0b111))
        self.assertEqual(block.tlb.queue.age, 1)
        self.assertEqual(block.tlb.l0.entries.count(None), 16)

    def test_fault_fill(self):
        block = StreamTlb(PageTable())
        self.assertEqual(block.request(0, 0, 1, 0x5000), (0, model.FAULT_NOT_MAPPED))
        error = Fill(1, 0x6, 0x1234, 3, 0b011, model.STATUS_OK)
        self.assertIsNone(block.start(0, 1, 1, 0x6000))
        block.send()
        block.fill(error)
        self.assertEqual(block.replay(), {(0, 1): (0, model.FAULT_MMU_ERROR)})

    def test_parity_injection(self):
        table = PageTable()
        table.map(1, 0x1005, 0x300, SIZE_4K, 0b011)
        table.map(1, 0x1105, 0x301, SIZE_4K, 0b011)
        block = StreamTlb(table)
        block.tlb.inject = True
        self.assertEqual(block.request(0, 0, 1, 0x1005 << 12), answer(0x300, SIZE_4K, 0))
        self.assertFalse(block.tlb.inject)
        self.assertEqual(block.request(0, 1, 1, 0x1105 << 12), (0, model.FAULT_PARITY))
        self.assertEqual(block.tlb.counters[0]["parity_errors"], 1)
        self.assertIsNone(block.tlb.l0.search(1, 0x1105))

    def test_invalidate_all_clears(self):
        block = StreamTlb(model.HashPageTable())
        block.request(0, 0, 1, 0x40 << 12)
        block.invalidate(SCOPE_ALL)
        self.assertEqual(block.tlb.l0.entries.count(None), 16)
        self.assertIsNone(block.tlb.l1.probe(1, 0x40).hit)

# ---------------------------------------------------------------- cycle model


class PerfTest(unittest.TestCase):

    def test_figures(self):
        self.assertEqual(perf.throughput("hit", (0, 1)), 2.0)
        self.assertEqual(perf.throughput("l1", (0, 1)), 1.0)
        self.assertEqual(perf.throughput("l1", (0,)), 1.0)
        self.assertEqual(perf.latencies(), (3, 6))

    def test_hold_only_answers_at_reserved_edge(self):
        block = HoldEverythingBlock()
        block.drivers[0] = perf.Driver(0, model.workload("l1", 0), 10 ** 9)
        block.run(cycles=perf.RESET_WALK_STEPS + 1000)
        start = block.cycle
        block.run(cycles=1000)
        rate = sum(1 for cycle, _, _ in block.responses if cycle >= start) / 1000
        self.assertNotEqual(rate, perf.throughput("l1", (0,)))
        self.assertLess(rate, 0.75)

    def test_random_mmu_and_invalidations(self):
        mmu = perf.Mmu(model.HashPageTable(), random_latency=True)
        block = perf.Block(12, mmu)
        for port in range(2):
            block.drivers[port] = perf.Driver(port, model.workload("mixed", port), 3000)
        block.run(cycles=2000)
        block.start_invalidation(SCOPE_PAGE, 1, 0x43 << 9)
        block.run(cycles=600)
        block.start_invalidation(SCOPE_CONTEXT, 2)
        block.run(cycles=1500)
        block.start_invalidation(SCOPE_ALL)
        block.run(until_idle=True)
        self.assertEqual(len(block.invalidation_done), 3)
        self.assertEqual(block.first_lookups, 6000)

    def test_long_mmu_fills_queue(self):
        mmu = perf.Mmu(model.HashPageTable(), latency=400)
        block = perf.Block(16, mmu)
        for port in range(2):
            block.drivers[port] = perf.Driver(port, model.workload("mixed", port), 2000)
        full = 0
        while not (block.walk_left == 0 and block.idle()):
            block.step()
            full += block.tlb.queue.occupancy() == model.QUEUE_ENTRIES
        self.assertGreater(full, 0)
        self.assertEqual(block.first_lookups, 4000)


if __name__ == "__main__":
    unittest.main()
