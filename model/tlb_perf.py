#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tlb_perf.py  Cycle model of the Kildare-TLB pipelines
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import deque
from dataclasses import dataclass

from tlb_model import (
    PORTS, WARPS, SCOPE_PAGE, SCOPE_CONTEXT, WAKE_FORCE, WAKE_PLAIN, MIXED_REQUESTS,
    SIZE_4K, SIZE_64K, SIZE_2M,
    HashPageTable, Tlb, Xorshift, hot_page, l1_page, page_request, vpn_of, workload,
)

# ---------------------------------------------------------------- timing

RESET_WALK_STEPS   = 256
A_BUFFER_DEPTH     = 2
MISS_BUFFER_DEPTH  = 2
RESPONSE_DELAY     = 3            # grant cycle to response edge
MMU_LATENCY        = 40
MMU_RANDOM_SEED    = 0x6A09E667
WINDOW_START       = 1000
WINDOW_CYCLES      = 2000
IDLE_CYCLES        = 100
RETRY_LATENCIES    = (40, 47, 58, 69, 80)
RETRY_CYCLES       = 100_000
RETRY_CTX          = 2
RETRY_SEED         = 0x3C6EF372


def invalidation_steps(scope):
    if scope == SCOPE_PAGE:
        return 3
    if scope == SCOPE_CONTEXT:
        return 512
    return 256

# ---------------------------------------------------------------- requests and drivers


@dataclass
class Request:
    port: int
    warp: int
    ctx: int
    va: int
    accepted: int = 0
    first: bool = True
    kind: object = WAKE_PLAIN
    first_hit: bool = False


class Driver:
    """One requester: presents its stream in order, one request in flight per warp."""

    def __init__(self, port, stream, limit, start=0):
        self.port = port
        self.stream = stream
        self.left = limit
        self.start = start
        self.outstanding = {}
        self.free_from = [0] * WARPS
        self.pending = None
        self.advance()

    def advance(self):
        self.pending = next(self.stream) if self.left else None
        self.left -= 1

    def offer(self, cycle):
        if self.pending is None or cycle < self.start:
            return None
        warp, ctx, va = self.pending
        if warp in self.outstanding or cycle < self.free_from[warp]:
            return None
        return Request(self.port, warp, ctx, va)

    def accept(self, request):
        self.outstanding[request.warp] = request
        self.advance()

    def answer(self, warp, cycle):
        request = self.outstanding.pop(warp)
        self.free_from[warp] = cycle + 1
        return request

    def idle(self):
        return self.pending is None and not self.outstanding


class LoadDriver:
    """Every warp sends its next request, for a new page, in the cycle of its response."""

    def __init__(self, port, pages, start=0):
        self.port = port
        self.pages = pages
        self.start = start
        self.waiting = deque(range(WARPS))
        self.outstanding = {}
        self.pending = None

    def offer(self, cycle):
        if cycle < self.start or not self.waiting:
            return None
        if self.pending is None:
            self.pending = page_request(next(self.pages), self.pages.draw())
        ctx, va = self.pending
        return Request(self.port, self.waiting[0], ctx, va)

    def accept(self, request):
        self.outstanding[self.waiting.popleft()] = request
        self.pending = None

    def answer(self, warp, cycle):
        self.waiting.append(warp)
        return self.outstanding.pop(warp)

    def idle(self):
        return False


class NewPages:
    """Pages never asked for before, in context 2, taking the three sizes in turn."""

    def __init__(self):
        self.serial = 0
        self.generator = Xorshift(RETRY_SEED)

    def __next__(self):
        size = (SIZE_4K, SIZE_64K, SIZE_2M)[self.serial % 3]
        number = self.serial // 3 + (0x100_0000, 0x10_0000, 0x1_0000)[size]
        self.serial += 1
        return RETRY_CTX, size, number

    def draw(self):
        return self.generator.draw()


class Mmu:
    def __init__(self, page_table, latency=MMU_LATENCY, random_latency=False):
        self.page_table = page_table
        self.latency = latency
        self.random = Xorshift(MMU_RANDOM_SEED) if random_latency else None
        self.pending = []
        self.order = 0

    def request(self, cycle, ctx, vpn):
        delay = 16 + (self.random.draw() & 63) if self.random else self.latency
        self.pending.append((cycle + delay, self.order, self.page_table.walk(ctx, vpn)))
        self.order += 1

    def offer(self, cycle):
        ready = [item for item in self.pending if item[0] <= cycle]
        return min(ready) if ready else None

    def take(self, item):
        self.pending.remove(item)
        return item[2]

# ---------------------------------------------------------------- block


class Port:
    def __init__(self):
        self.buffer = []
        self.ready = False
        self.f_stage = None
        self.miss_buffer = []
        self.reserved = set()
        self.advanced = False
        self.last_replay = -1


class Block:
    def __init__(self, l0_entries=16, mmu=None, page_table=None, tlb=None):
        self.tlb = tlb or Tlb(l0_entries)
        self.page_table = page_table or HashPageTable()
        self.mmu = mmu or Mmu(self.page_table)
        self.ports = [Port() for _ in PORTS]
        self.drivers = [None, None]
        self.cycle = 0
        self.walk_left = RESET_WALK_STEPS
        self.ready_cycle = None
        self.operations = {}
        self.round_robin = 0
        self.fill_input = None
        self.fill_ready = False
        self.request_register = None
        self.invalidation = None
        self.invalidation_done = []
        self.responses = []
        self.first_lookups = 0
        self.first_hits = 0
        self.probes = 0

    def idle(self):
        busy_ports = any(port.buffer or port.f_stage or port.miss_buffer for port in self.ports)
        busy_drivers = any(driver is not None and not driver.idle() for driver in self.drivers)
        return not (busy_ports or busy_drivers or self.operations or self.invalidation)

    def start_invalidation(self, scope, ctx=0, vpn=0):
        self.tlb.invalidate_mark(scope, ctx, vpn, self.fill_input)
        self.invalidation = {"scope": scope, "ctx": ctx, "vpn": vpn,
                             "cleared": False, "steps": invalidation_steps(scope)}

    # ------------------------------------------------------------ one cycle
    def step(self):
        c = self.cycle
        edge = c + 1
        accepted = self.handshake(c)
        self.send_request(c)
        popped, fill_taken = self.arbitrate(c)
        responses = self.answer_p2(c)
        hits = self.l_stage(edge, popped, responses)
        self.f_stage(popped)
        refill = self.resolve_p3(c)
        self.tlb.retry_wake()
        self.write_l0(hits, refill)
        self.update_inputs(c, accepted, fill_taken)
        self.deliver(edge, responses)
        self.cycle = edge

    def handshake(self, c):
        accepted = [None, None]
        for number, port in enumerate(self.ports):
            driver = self.drivers[number]
            offer = driver.offer(c) if driver is not None else None
            if offer is not None and port.ready:
                offer.accepted = c
                driver.accept(offer)
                accepted[number] = offer
                self.tlb.count(number, "lookups")
        return accepted

    def send_request(self, c):
        # The entry is marked sent when it is loaded, ahead of this cycle's P3,
        # so that a fill freeing unsent entries never frees the one on the pins.
        if self.request_register is not None:
            ctx, vpn, _ = self.request_register
            self.mmu.request(c, ctx, vpn)
        self.request_register = self.tlb.load_request()

    def arbitrate(self, c):
        tlb = self.tlb
        grant = None
        popped = [False, False]
        fill_taken = False
        draining = self.invalidation is not None

        # reset walk, invalidation, fill
        if self.walk_left:
            grant = ("walk",)
            self.walk_left -= 1
        elif draining and self.invalidation_step(c):
            grant = ("invalidate",)
        elif self.fill_input is not None and not draining:
            fill = self.fill_input
            owner = tlb.fill_owner(fill)
            fill_taken = True
            if owner is not None:
                tlb.fill_write(fill, owner)
                grant = ("fill", fill, owner)

        # lookups, round-robin
        if grant is None and not draining and not self.walk_left:
            for offset in range(2):
                number = (self.round_robin + offset) % 2
                port = self.ports[number]
                if not port.miss_buffer:
                    continue
                request = port.miss_buffer[0]
                probe = tlb.l1_probe(request.ctx, vpn_of(request.va), request.kind == WAKE_FORCE)
                grant = ("lookup", request, probe)
                popped[number] = True
                port.reserved.add(c + RESPONSE_DELAY)
                self.round_robin = 1 - number
                self.probes += 1
                break

        if grant is not None:
            self.operations[c] = grant
        return popped, fill_taken

    def answer_p2(self, c):
        responses = [None, None]
        operation = self.operations.get(c - 2)
        if operation is not None and operation[0] == "lookup":
            request, probe = operation[1], operation[2]
            answer = self.tlb.l1_answer(request.port, probe, request.va)
            if answer is not None:
                responses[request.port] = (request, answer)
        return responses

    def holds(self, number, answers, edge, popped):
        port = self.ports[number]
        if answers:
            return edge in port.reserved
        return len(port.miss_buffer) - popped[number] >= MISS_BUFFER_DEPTH

    def l_stage(self, edge, popped, responses):
        tlb = self.tlb
        hits = []
        for number, port in enumerate(self.ports):
            port.advanced = False
            if port.f_stage is None:
                continue
            request, pointer = port.f_stage
            fault_replay = isinstance(request.kind, int)
            index = None
            if not fault_replay:
                index = tlb.l0_lookup(number, request.warp, request.ctx, vpn_of(request.va), pointer)
            answers = fault_replay or index is not None
            if self.holds(number, answers, edge, popped):
                continue

            if answers and responses[number] is not None:
                raise AssertionError(f"two responses on {PORTS[number]} at edge {edge}")
            if fault_replay:
                tlb.unpark(number, request.warp)
                responses[number] = (request, (0, request.kind))
            elif answers:
                tlb.count_l0_hit(number, index == pointer)
                hits.append((number, request.warp, index))
                responses[number] = (request, tlb.l0.entries[index].answer(request.va))
            else:
                tlb.park(number, request.warp, request.ctx, request.va)
                port.miss_buffer.append(request)

            if request.first:
                request.first_hit = answers
            port.advanced = True
        return hits

    def f_stage(self, popped):
        tlb = self.tlb
        for number, port in enumerate(self.ports):
            if popped[number]:
                port.miss_buffer.pop(0)
            if port.f_stage is not None and not port.advanced:
                continue
            port.f_stage = None

            # woken replays go ahead of the A buffer, in rotating warp order
            woken = tlb.woken(number)
            if woken:
                later = [w for w in woken if w > port.last_replay]
                warp = min(later) if later else min(woken)
                port.last_replay = warp
                ctx, va, kind = tlb.take_replay(number, warp)
                original = self.drivers[number].outstanding[warp]
                request = Request(number, warp, ctx, va, original.accepted, False, kind)
            elif port.buffer:
                request = port.buffer.pop(0)
            else:
                continue
            pointer = tlb.filter_probe(number, request.warp, request.ctx, vpn_of(request.va))
            port.f_stage = (request, pointer)

    def resolve_p3(self, c):
        operation = self.operations.pop(c - 3, None)
        if operation is None:
            return None
        if operation[0] == "lookup":
            request, probe = operation[1], operation[2]
            return self.tlb.l1_resolve(request.port, request.warp, request.ctx, request.va, probe)
        if operation[0] == "fill":
            return self.tlb.fill_resolve(operation[1], operation[2])
        return None

    def write_l0(self, hits, refill):
        written = self.tlb.l0_commit(hits, refill)
        if written is not None:
            self.drop_pointers({written})
        inv = self.invalidation
        if inv is not None and inv.get("clear_now"):
            cleared = self.tlb.invalidate_l0(inv["scope"], inv["ctx"], inv["vpn"])
            self.drop_pointers(set(cleared))
            inv["clear_now"] = False

    def update_inputs(self, c, accepted, fill_taken):
        # A buffer and registered ready
        for number, port in enumerate(self.ports):
            if accepted[number] is not None:
                port.buffer.append(accepted[number])
            if len(port.buffer) > A_BUFFER_DEPTH:
                raise AssertionError(f"A buffer overflow on {PORTS[number]}")
            port.ready = not self.walk_left and len(port.buffer) <= A_BUFFER_DEPTH - 1
            port.reserved.discard(c + 1)
        if self.ready_cycle is None and self.ports[0].ready:
            self.ready_cycle = c + 1

        # fill input register and registered ready
        if fill_taken:
            self.fill_input = None
        offered = self.mmu.offer(c)
        if offered is not None and self.fill_ready:
            self.fill_input = self.mmu.take(offered)
        self.fill_ready = self.fill_input is None

    def deliver(self, edge, responses):
        for number, response in enumerate(responses):
            if response is None:
                continue
            request, answer = response
            self.tlb.answered(number, request.warp)
            original = self.drivers[number].answer(request.warp, edge)
            expected = self.page_table.expected(original.ctx, original.va)
            if answer != expected:
                raise AssertionError(f"{PORTS[number]} warp {request.warp} va {original.va:#x}: "
                                     f"answer {answer} expected {expected}")
            self.first_lookups += 1
            self.first_hits += original.first_hit
            self.responses.append((edge, number, edge - original.accepted))

    def invalidation_step(self, c):
        """True when the invalidation takes the L1 operation of cycle c."""
        inv = self.invalidation
        if not inv["cleared"]:
            if any(c - back in self.operations for back in (1, 2, 3)):
                return False
            inv["cleared"] = True
            inv["clear_now"] = True
            return False
        if inv["steps"] == invalidation_steps(inv["scope"]):
            self.tlb.invalidate_l1(inv["scope"], inv["ctx"], inv["vpn"])
        inv["steps"] -= 1
        if inv["steps"] == 0:
            self.invalidation_done.append(c + 1)
            self.invalidation = None
        return True

    def drop_pointers(self, indices):
        for port in self.ports:
            if port.f_stage is not None and port.f_stage[1] in indices:
                port.f_stage = (port.f_stage[0], None)

    def run(self, cycles=None, until_idle=False, limit=10_000_000):
        stop = self.cycle + cycles if cycles is not None else None
        while self.cycle < limit:
            if stop is not None and self.cycle >= stop:
                return
            if until_idle and self.walk_left == 0 and self.idle():
                return
            self.step()
        raise RuntimeError("cycle limit reached")

# ---------------------------------------------------------------- measurements


def throughput(name, ports, l0_entries=16):
    block = Block(l0_entries)
    for port in ports:
        block.drivers[port] = Driver(port, workload(name, port), 10 ** 9)
    block.run(cycles=RESET_WALK_STEPS + 1)
    start = block.ready_cycle + WINDOW_START
    block.run(cycles=start + WINDOW_CYCLES - block.cycle)
    counted = sum(1 for cycle, _, _ in block.responses if start <= cycle < start + WINDOW_CYCLES)
    return counted / WINDOW_CYCLES


def single_latency(block, ctx, va):
    block.run(cycles=IDLE_CYCLES)
    block.drivers = [Driver(0, iter([(0, ctx, va)]), 1, block.cycle), None]
    count = len(block.responses)
    block.run(until_idle=True)
    return block.responses[count][2]


def latencies(l0_entries=16):
    block = Block(l0_entries)
    for port in range(len(PORTS)):
        block.drivers[port] = Driver(port, workload("hit", port), 64)
    block.run(until_idle=True)
    l0_hit = single_latency(block, *page_request(hot_page(0), 0))

    block = Block(l0_entries)
    block.drivers[0] = Driver(0, workload("l1", 0), 192)
    block.run(until_idle=True)
    l1_hit = single_latency(block, *page_request(l1_page(8), 0))
    return l0_hit, l1_hit


def mixed_hit_rate(l0_entries, requests=MIXED_REQUESTS, mmu=None):
    block = Block(l0_entries, mmu)
    for port in range(len(PORTS)):
        block.drivers[port] = Driver(port, workload("mixed", port), requests)
    block.run(until_idle=True)
    return block.first_hits / block.first_lookups


def retry_load(latency, cycles=RETRY_CYCLES, tlb=None):
    """Worst wait, worst count of entries to others after a retry mark, responses per cycle."""
    block = Block(mmu=Mmu(HashPageTable(), latency), tlb=tlb)
    pages = NewPages()
    block.run(cycles=RESET_WALK_STEPS + 1)
    start = block.ready_cycle
    for port in range(len(PORTS)):
        block.drivers[port] = LoadDriver(port, pages, start)
    block.run(cycles=start + cycles - block.cycle)
    worst_wait = max(wait for _, _, wait in block.responses)
    return worst_wait, block.tlb.worst_others, len(block.responses) / cycles


def main():
    parser = argparse.ArgumentParser(description="Kildare-TLB cycle model")
    parser.add_argument("--random-mmu", action="store_true", help="random MMU latency for the hit rates")
    parser.add_argument("--retry-load", action="store_true",
                        help="sustained misses on new pages, as the retry_fairness test")
    options = parser.parse_args()

    if options.retry_load:
        for latency in RETRY_LATENCIES:
            wait, others, rate = retry_load(latency)
            print(f"FIGURE retry_wait_cycles_L{latency} {wait}")
            print(f"FIGURE retry_entries_to_others_L{latency} {others}")
            print(f"FIGURE retry_responses_per_cycle_L{latency} {rate:.3f}")
        return 0

    print(f"FIGURE hit_translations_per_cycle {throughput('hit', (0, 1)):.3f}")
    print(f"FIGURE l1_probes_per_cycle {throughput('l1', (0, 1)):.3f}")
    print(f"FIGURE l1_probes_per_cycle_one_port {throughput('l1', (0,)):.3f}")
    l0_hit, l1_hit = latencies()
    print(f"FIGURE l0_hit_latency_cycles {l0_hit}")
    print(f"FIGURE l1_hit_latency_cycles {l1_hit}")
    for entries in range(12, 21):
        mmu = Mmu(HashPageTable(), random_latency=True) if options.random_mmu else None
        print(f"FIGURE l0_hit_rate_E{entries} {mixed_hit_rate(entries, mmu=mmu):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
