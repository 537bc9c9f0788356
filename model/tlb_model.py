#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tlb_model.py  Functional reference model of Kildare-TLB
# ----------------------------------------------------------------------------

import sys
from dataclasses import dataclass, field

# ---------------------------------------------------------------- constants

MASK32        = 0xFFFFFFFF
VPN_MASK      = (1 << 36) - 1
PA_MASK       = (1 << 40) - 1
PORTS         = ("lsu", "tex")
WARPS         = 32
QUEUE_ENTRIES = 16

SIZE_4K  = 0
SIZE_64K = 1
SIZE_2M  = 2

PAGE_SHIFT = (0, 4, 9)            # VPN bits inside a page
TAG_SHIFT  = (8, 11, 16)          # VPN bits below the L1 tag
L1_WAYS    = (4, 4, 2)
L1_SETS    = (256, 128, 128)

FAULT_OK         = 0
FAULT_READ_ONLY  = 1
FAULT_NOT_MAPPED = 2
FAULT_MMU_ERROR  = 3
FAULT_PARITY     = 4
FAULT_NO_READ    = 5

STATUS_OK         = 0
STATUS_NOT_MAPPED = 1
STATUS_MMU_ERROR  = 2

CTRL_L0      = 0x1
CTRL_FILTER  = 0x2
CTRL_L1      = 0x4
CTRL_COUNT   = 0x8
CTRL_DEFAULT = 0xF

SCOPE_PAGE    = 0
SCOPE_CONTEXT = 1
SCOPE_ALL     = 2

WAKE_FORCE = "force"              # good fill: look up the L1 whatever the enable
WAKE_PLAIN = "plain"              # stale fill or retry: look up again

# ---------------------------------------------------------------- address fields


def vpn_of(va):
    return (va >> 12) & VPN_MASK


def page_vpn(vpn, size):
    return vpn >> PAGE_SHIFT[size] << PAGE_SHIFT[size]


def same_page(vpn_a, vpn_b, size):
    return (vpn_a ^ vpn_b) >> PAGE_SHIFT[size] == 0


def page_ppn(ppn, size):
    return ppn >> PAGE_SHIFT[size] << PAGE_SHIFT[size]


def compose_pa(ppn, size, va):
    offset_bits = 12 + PAGE_SHIFT[size]
    offset_mask = (1 << offset_bits) - 1
    return ((ppn << 12) & ~offset_mask | va & offset_mask) & PA_MASK


def perm_fault(perm):
    if not perm & 1:
        return FAULT_NO_READ
    if not perm & 2:
        return FAULT_READ_ONLY
    return FAULT_OK


def set_index(vpn, size):
    return (vpn >> PAGE_SHIFT[size]) % L1_SETS[size]


def parity(word):
    return bin(word).count("1") & 1


def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


class Xorshift:
    def __init__(self, seed):
        self.state = seed & MASK32

    def draw(self):
        self.state = xorshift32(self.state)
        return self.state

# ---------------------------------------------------------------- translations and fills


@dataclass(frozen=True)
class Translation:
    ctx: int
    vpn: int                      # first 4 KB VPN of the page
    size: int
    ppn: int                      # bits below the page size are zero
    perm: int

    def covers(self, ctx, vpn):
        return self.ctx == ctx and same_page(self.vpn, vpn, self.size)

    def answer(self, va):
        return compose_pa(self.ppn, self.size, va), perm_fault(self.perm)


@dataclass
class Fill:
    ctx: int
    vpn: int
    ppn: int = 0
    size: int = SIZE_4K
    perm: int = 0
    status: int = STATUS_OK
    stale: bool = False

    def fault(self):
        if self.status == STATUS_NOT_MAPPED:
            return FAULT_NOT_MAPPED
        if self.status != STATUS_OK or self.size > SIZE_2M:
            return FAULT_MMU_ERROR
        return None

    def translation(self):
        return Translation(self.ctx, page_vpn(self.vpn, self.size), self.size,
                           page_ppn(self.ppn, self.size), self.perm)


def fill_answer(fill, va):
    code = fill.fault()
    if code is not None:
        return 0, code
    return fill.translation().answer(va)

# ---------------------------------------------------------------- page tables


class PageTable:
    """Explicit page table, as written by the scenario command map."""

    def __init__(self):
        self.pages = {}

    def map(self, ctx, vpn, ppn, size, perm):
        self.unmap_range(ctx, vpn, size)
        self.pages[(ctx, size, vpn >> PAGE_SHIFT[size])] = (page_ppn(ppn, size), perm)

    def unmap(self, ctx, vpn):
        for size in (SIZE_4K, SIZE_64K, SIZE_2M):
            self.pages.pop((ctx, size, vpn >> PAGE_SHIFT[size]), None)

    def unmap_range(self, ctx, vpn, size):
        for key in list(self.pages):
            other_ctx, other_size, number = key
            other_vpn = number << PAGE_SHIFT[other_size]
            larger = max(size, other_size)
            if other_ctx == ctx and same_page(other_vpn, vpn, larger):
                del self.pages[key]

    def walk(self, ctx, vpn):
        for size in (SIZE_4K, SIZE_64K, SIZE_2M):
            found = self.pages.get((ctx, size, vpn >> PAGE_SHIFT[size]))
            if found is not None:
                return Fill(ctx, vpn, found[0], size, found[1], STATUS_OK)
        return Fill(ctx, vpn, status=STATUS_NOT_MAPPED)


class HashPageTable:
    """Page table of the workloads, computed from the address."""

    def walk(self, ctx, vpn):
        region = vpn >> 28
        if region > SIZE_2M:
            return Fill(ctx, vpn, status=STATUS_NOT_MAPPED)
        size = region
        number = (vpn & 0x0FFFFFFF) >> PAGE_SHIFT[size]
        mixed = (number * 0x9E3779B1 + ctx * 0x7F4A7C15 + size * 0x632BE5AB) & MASK32
        mixed ^= mixed >> 15
        ppn = page_ppn(mixed & 0x0FFFFFFF, size)
        kind = mixed >> 28
        if kind == 0:
            perm = 0b001
        elif kind == 1:
            perm = 0b010
        elif kind < 8:
            perm = 0b011
        else:
            perm = 0b111
        return Fill(ctx, vpn, ppn, size, perm, STATUS_OK)

    def expected(self, ctx, va):
        return fill_answer(self.walk(ctx, vpn_of(va)), va)

# ---------------------------------------------------------------- L0


class L0:
    def __init__(self, entries):
        self.entries = [None] * entries
        self.recent = [False] * entries

    def search(self, ctx, vpn):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.covers(ctx, vpn):
                return index
        return None

    def victim(self, translation):
        for index, entry in enumerate(self.entries):
            if (entry is not None and entry.ctx == translation.ctx
                    and entry.size == translation.size and entry.vpn == translation.vpn):
                return index
        if None in self.entries:
            return self.entries.index(None)
        return self.recent.index(False)

    def mark_used(self, used):
        for index in used:
            self.recent[index] = True
        if all(self.recent):
            self.recent = [index in used for index in range(len(self.entries))]

    def clear(self, ctx=None, vpn=None):
        cleared = []
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            if ctx is not None and entry.ctx != ctx:
                continue
            if vpn is not None and not same_page(entry.vpn, vpn, entry.size):
                continue
            self.entries[index] = None
            self.recent[index] = False
            cleared.append(index)
        return cleared

    def readback(self, index):
        entry = self.entries[index] if index < len(self.entries) else None
        recent = int(self.recent[index]) if index < len(self.entries) else 0
        if entry is None:
            return 0, 0, recent << 10
        data0 = 1 << 31 | entry.perm << 28 | entry.ppn
        data1 = entry.vpn & MASK32
        data2 = recent << 10 | entry.size << 8 | entry.ctx << 4 | entry.vpn >> 32
        return data0, data1, data2

# ---------------------------------------------------------------- last-page filter


class Filter:
    def __init__(self):
        self.registers = [None] * WARPS

    def probe(self, warp, ctx, vpn):
        register = self.registers[warp]
        if register is None:
            return None
        entry, index = register
        if entry.covers(ctx, vpn):
            return index
        return None

    def update(self, warp, entry, index):
        self.registers[warp] = (entry, index)

    def drop(self, indices):
        for warp, register in enumerate(self.registers):
            if register is not None and register[1] in indices:
                self.registers[warp] = None

# ---------------------------------------------------------------- L1


@dataclass
class Probe:
    hit: object = None            # Translation
    parity_error: bool = False
    valid_bits: tuple = ((), (), ())


def macro_of(size, way):
    return (0, 8, 12)[size] + way


def encode_4k(translation):
    tag = 1 << 32 | translation.ctx << 28 | translation.vpn >> TAG_SHIFT[SIZE_4K]
    data = translation.perm << 28 | translation.ppn
    return tag | parity(tag) << 33, data | parity(data) << 31


def large_layout(size):
    ppn_bits = 28 - PAGE_SHIFT[size]
    tag_bits = 36 - TAG_SHIFT[size]
    return ppn_bits, tag_bits


def encode_large(translation):
    size = translation.size
    ppn_bits, tag_bits = large_layout(size)
    word = translation.ppn >> PAGE_SHIFT[size]
    word |= translation.perm << ppn_bits
    word |= (translation.vpn >> TAG_SHIFT[size]) << (ppn_bits + 3)
    word |= translation.ctx << (ppn_bits + 3 + tag_bits)
    word |= 1 << (ppn_bits + 7 + tag_bits)
    return word | parity(word) << (ppn_bits + 8 + tag_bits)


def decode_large(word, size):
    ppn_bits, tag_bits = large_layout(size)
    ppn = (word & ((1 << ppn_bits) - 1)) << PAGE_SHIFT[size]
    perm = word >> ppn_bits & 7
    tag = word >> (ppn_bits + 3) & ((1 << tag_bits) - 1)
    ctx = word >> (ppn_bits + 3 + tag_bits) & 15
    valid = word >> (ppn_bits + 7 + tag_bits) & 1
    return valid, ctx, tag, perm, ppn


class L1:
    def __init__(self):
        self.macros = [[0] * (256 if macro < 8 else 128) for macro in range(14)]
        self.pointer = [0, 0, 0]

    def way_entry(self, size, way, set_number):
        """Returns (valid, ctx, tag, translation, parity error) of one way."""
        if size == SIZE_4K:
            tag_word = self.macros[way][set_number]
            data_word = self.macros[4 + way][set_number]
            bad = parity(tag_word) or parity(data_word)
            valid = tag_word >> 32 & 1
            ctx = tag_word >> 28 & 15
            tag = tag_word & 0x0FFFFFFF
            perm = data_word >> 28 & 7
            ppn = data_word & 0x0FFFFFFF
        else:
            word = self.macros[macro_of(size, way)][set_number]
            bad = parity(word)
            valid, ctx, tag, perm, ppn = decode_large(word, size)
        base = (tag << TAG_SHIFT[size] | set_number << PAGE_SHIFT[size]) & VPN_MASK
        return valid, ctx, tag, Translation(ctx, base, size, ppn, perm), bad

    def probe(self, ctx, vpn):
        result = Probe()
        valid_bits = []
        for size in (SIZE_4K, SIZE_64K, SIZE_2M):
            set_number = set_index(vpn, size)
            bits = []
            for way in range(L1_WAYS[size]):
                valid, way_ctx, tag, translation, bad = self.way_entry(size, way, set_number)
                bits.append(valid)
                if bad:
                    result.parity_error = True
                if valid and way_ctx == ctx and tag == vpn >> TAG_SHIFT[size] and result.hit is None:
                    result.hit = translation
            valid_bits.append(tuple(bits))
        result.valid_bits = tuple(valid_bits)
        return result

    def choose_way(self, size, valid_bits):
        for way, valid in enumerate(valid_bits):
            if not valid:
                return way
        way = self.pointer[size]
        self.pointer[size] = (way + 1) % L1_WAYS[size]
        return way

    def write(self, translation, way, inject=False):
        size = translation.size
        set_number = set_index(translation.vpn, size)
        if size == SIZE_4K:
            tag_word, data_word = encode_4k(translation)
            if inject:
                tag_word ^= 1 << 33
                data_word ^= 1 << 31
            self.macros[way][set_number] = tag_word
            self.macros[4 + way][set_number] = data_word
        else:
            word = encode_large(translation)
            if inject:
                ppn_bits, tag_bits = large_layout(size)
                word ^= 1 << (ppn_bits + 8 + tag_bits)
            self.macros[macro_of(size, way)][set_number] = word

    def zero_way(self, size, way, set_number):
        if size == SIZE_4K:
            self.macros[way][set_number] = 0
            self.macros[4 + way][set_number] = 0
        else:
            self.macros[macro_of(size, way)][set_number] = 0

    def invalidate(self, scope, ctx=0, vpn=0):
        for size in (SIZE_4K, SIZE_64K, SIZE_2M):
            if scope == SCOPE_PAGE:
                sets = [set_index(vpn, size)]
            else:
                sets = range(L1_SETS[size])
            for set_number in sets:
                for way in range(L1_WAYS[size]):
                    valid, way_ctx, tag, _, _ = self.way_entry(size, way, set_number)
                    if scope == SCOPE_ALL:
                        hit = True
                    elif scope == SCOPE_CONTEXT:
                        hit = valid and way_ctx == ctx
                    else:
                        hit = valid and way_ctx == ctx and tag == vpn >> TAG_SHIFT[size]
                    if hit:
                        self.zero_way(size, way, set_number)

    def readback(self, macro, set_number):
        words = self.macros[macro]
        return words[set_number % len(words)]

# ---------------------------------------------------------------- miss queue


@dataclass
class QueueEntry:
    ctx: int
    vpn: int
    valid_bits: tuple
    age: int
    sent: bool = False
    stale: bool = False
    waiters: set = field(default_factory=set)


class MissQueue:
    def __init__(self, entries=QUEUE_ENTRIES):
        self.entries = [None] * entries
        self.age = 0

    def occupancy(self):
        return sum(entry is not None for entry in self.entries)

    def find(self, ctx, vpn):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.ctx == ctx and entry.vpn == vpn:
                return index
        return None

    def insert(self, port, warp, ctx, vpn, valid_bits):
        index = self.find(ctx, vpn)
        if index is not None:
            self.entries[index].waiters.add((port, warp))
            return "merge", index
        if None not in self.entries:
            return "full", None
        index = self.entries.index(None)
        self.entries[index] = QueueEntry(ctx, vpn, valid_bits, self.age, waiters={(port, warp)})
        self.age += 1
        return "allocate", index

    def oldest_unsent(self):
        waiting = [(entry.age, index) for index, entry in enumerate(self.entries)
                   if entry is not None and not entry.sent]
        return min(waiting)[1] if waiting else None

    def owner(self, fill):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.sent and entry.ctx == fill.ctx and entry.vpn == fill.vpn:
                return index
        return None

    def mark_stale(self, scope, ctx, vpn):
        for entry in self.entries:
            if entry is not None and invalidation_matches(scope, ctx, vpn, entry.ctx, entry.vpn):
                entry.stale = True


def invalidation_matches(scope, ctx, vpn, other_ctx, other_vpn):
    if scope == SCOPE_PAGE:
        return other_ctx == ctx and same_page(other_vpn, vpn, SIZE_2M)
    if scope == SCOPE_CONTEXT:
        return other_ctx == ctx
    return True

# ---------------------------------------------------------------- counters

COUNTER_NAMES = ("lookups", "filter_hits", "l0_hits", "l1_hits", "misses",
                 "merges", "fills", "invalidations", "parity_errors")

# ---------------------------------------------------------------- block state


@dataclass
class Parked:
    ctx: int
    va: int
    state: str = "pending"        # pending, parked, retry, woken
    wake: object = None           # WAKE_FORCE, WAKE_PLAIN or a fault code


class Tlb:
    """State of one block, with one method for the work of each stage."""

    def __init__(self, l0_entries=16, ctrl=CTRL_DEFAULT):
        self.l0 = L0(l0_entries)
        self.filters = [Filter(), Filter()]
        self.l1 = L1()
        self.queue = MissQueue()
        self.parked = [[None] * WARPS for _ in PORTS]
        self.retried = [{} for _ in PORTS]
        self.worst_others = 0
        self.turn_point = [WARPS - 1] * len(PORTS)
        self.last_port = 1
        self.free_seen = True
        self.ctrl = ctrl
        self.inject = False
        self.counters = [dict.fromkeys(COUNTER_NAMES, 0) for _ in PORTS]

    def count(self, port, name):
        if self.ctrl & CTRL_COUNT:
            self.counters[port][name] = (self.counters[port][name] + 1) & MASK32

    # F stage
    def filter_probe(self, port, warp, ctx, vpn):
        if not self.ctrl & CTRL_FILTER or not self.ctrl & CTRL_L0:
            return None
        return self.filters[port].probe(warp, ctx, vpn)

    # L stage
    def l0_lookup(self, port, warp, ctx, vpn, pointer):
        """Returns the L0 index that answers, or None. Changes no state."""
        if not self.ctrl & CTRL_L0:
            return None
        if pointer is not None and self.l0.entries[pointer] is not None:
            return pointer
        return self.l0.search(ctx, vpn)

    def count_l0_hit(self, port, filter_hit):
        if filter_hit:
            self.count(port, "filter_hits")
        self.count(port, "l0_hits")

    # L0 write and use bits, once a cycle
    def l0_commit(self, hits, translation):
        """hits: (port, warp, index) from the L stages. Returns the index written."""
        written = None
        if translation is not None and self.ctrl & CTRL_L0:
            written = self.l0.victim(translation)
        used = [index for _, _, index in hits]
        for port, warp, index in hits:
            self.filters[port].update(warp, self.l0.entries[index], index)
        if written is not None:
            self.l0.entries[written] = translation
            used.append(written)
            for port_filter in self.filters:
                port_filter.drop({written})
        self.l0.mark_used(used)
        return written

    # parked requests
    def park(self, port, warp, ctx, va):
        self.parked[port][warp] = Parked(ctx, va)

    def unpark(self, port, warp):
        self.parked[port][warp] = None

    def wake(self, port, warp, kind):
        self.parked[port][warp].state = "woken"
        self.parked[port][warp].wake = kind

    def woken(self, port):
        return [warp for warp, entry in enumerate(self.parked[port])
                if entry is not None and entry.state == "woken"]

    def take_replay(self, port, warp):
        entry = self.parked[port][warp]
        entry.state = "pending"
        kind, entry.wake = entry.wake, None
        return entry.ctx, entry.va, kind

    # retried requests, each with the entries that went to others since its first mark
    def mark_retried(self, port, warp):
        self.parked[port][warp].state = "retry"
        self.retried[port].setdefault(warp, 0)

    def answered(self, port, warp):
        self.retried[port].pop(warp, None)

    def count_allocation(self, port, warp):
        for other_port, retried in enumerate(self.retried):
            for other_warp in retried:
                if (other_port, other_warp) != (port, warp):
                    retried[other_warp] += 1
                    self.worst_others = max(self.worst_others, retried[other_warp])

    def turn_holder(self, port):
        retried = sorted(self.retried[port])
        later = [warp for warp in retried if warp > self.turn_point[port]]
        return (later or retried or [None])[0]

    def may_allocate(self, port, warp):
        holding = [bool(retried) for retried in self.retried]
        if not any(holding):
            return True
        if self.turn_holder(port) != warp:
            return False
        return not (all(holding) and self.last_port == port)

    def retry_wake(self, free=None):
        """Wakes each port's turn holder while an entry is free, as the registered state shows."""
        if self.free_seen if free is None else free:
            for port in range(len(PORTS)):
                warp = self.turn_holder(port)
                if warp is not None and self.parked[port][warp].state == "retry":
                    self.wake(port, warp, WAKE_PLAIN)
        self.free_seen = None in self.queue.entries

    # L1 lookup, P0 and P1
    def l1_probe(self, ctx, vpn, force):
        probe = self.l1.probe(ctx, vpn)
        if not self.ctrl & CTRL_L1 and not force:
            probe.hit = None
            probe.parity_error = False
        return probe

    # L1 lookup, P2
    def l1_answer(self, port, probe, va):
        if probe.parity_error:
            self.count(port, "parity_errors")
            return 0, FAULT_PARITY
        if probe.hit is not None:
            self.count(port, "l1_hits")
            return probe.hit.answer(va)
        return None

    # L1 lookup, P3
    def l1_resolve(self, port, warp, ctx, va, probe):
        """Returns the translation to refill into the L0, or None."""
        if probe.parity_error or probe.hit is not None:
            self.unpark(port, warp)
            self.answered(port, warp)
            return None if probe.parity_error else probe.hit
        self.count(port, "misses")
        vpn = vpn_of(va)
        if self.queue.find(ctx, vpn) is None and not self.may_allocate(port, warp):
            outcome = "full"
        else:
            outcome, _ = self.queue.insert(port, warp, ctx, vpn, probe.valid_bits)
        if outcome == "merge":
            self.count(port, "merges")
        if outcome == "allocate":
            self.count_allocation(port, warp)
            if warp in self.retried[port]:
                self.turn_point[port] = warp
                self.last_port = port
        if outcome == "full":
            self.mark_retried(port, warp)
        else:
            self.parked[port][warp].state = "parked"
            self.answered(port, warp)
        return None

    # MMU request register
    def load_request(self):
        """Marks the oldest unsent entry sent and returns (ctx, vpn, port mask)."""
        index = self.queue.oldest_unsent()
        if index is None:
            return None
        entry = self.queue.entries[index]
        entry.sent = True
        ports = 0
        for port, _ in entry.waiters:
            ports |= 1 << port
        return entry.ctx, entry.vpn, ports

    # fill input
    def fill_owner(self, fill):
        return self.queue.owner(fill)

    def fill_stale(self, fill, owner):
        return fill.stale or self.queue.entries[owner].stale

    # fill, P0
    def fill_write(self, fill, owner):
        if self.fill_stale(fill, owner) or fill.fault() is not None:
            return None
        translation = fill.translation()
        bits = self.queue.entries[owner].valid_bits[fill.size]
        way = self.l1.choose_way(fill.size, bits)
        self.l1.write(translation, way, self.inject)
        self.inject = False
        return way

    # fill, P3
    def fill_resolve(self, fill, owner):
        """Wakes and frees. Returns the translation to write into the L0, or None."""
        entry = self.queue.entries[owner]
        if self.fill_stale(fill, owner):
            self.free_waking(owner, WAKE_PLAIN)
            return None
        code = fill.fault()
        if code is not None:
            self.free_waking(owner, code)
            return None
        woken_ports = {port for port, _ in entry.waiters}
        self.free_waking(owner, WAKE_FORCE)
        for index, other in enumerate(self.queue.entries):
            if other is None or other.ctx != fill.ctx or not same_page(other.vpn, fill.vpn, fill.size):
                continue
            woken_ports |= {port for port, _ in other.waiters}
            if other.sent:
                for port, warp in other.waiters:
                    self.wake(port, warp, WAKE_FORCE)
                other.waiters = set()
                other.stale = True
            else:
                self.free_waking(index, WAKE_FORCE)
        for port in woken_ports:
            self.count(port, "fills")
        return fill.translation()

    def free_waking(self, index, kind):
        for port, warp in self.queue.entries[index].waiters:
            self.wake(port, warp, kind)
        self.queue.entries[index] = None

    # invalidation
    def invalidate_mark(self, scope, ctx, vpn, held_fill=None):
        self.queue.mark_stale(scope, ctx, vpn)
        if held_fill is not None and invalidation_matches(scope, ctx, vpn, held_fill.ctx, held_fill.vpn):
            held_fill.stale = True

    def invalidate_l0(self, scope, ctx, vpn):
        if scope == SCOPE_PAGE:
            cleared = self.l0.clear(ctx, vpn)
        elif scope == SCOPE_CONTEXT:
            cleared = self.l0.clear(ctx)
        else:
            cleared = self.l0.clear()
        for port_filter in self.filters:
            port_filter.drop(set(cleared))
        return cleared

    def invalidate_l1(self, scope, ctx, vpn):
        self.l1.invalidate(scope, ctx, vpn)
        for port in range(len(PORTS)):
            self.count(port, "invalidations")

# ---------------------------------------------------------------- untimed stream


class StreamTlb:
    """Block without timing. A request runs to completion unless the caller steps the MMU."""

    def __init__(self, page_table, l0_entries=16, ctrl=CTRL_DEFAULT):
        self.tlb = Tlb(l0_entries, ctrl)
        self.page_table = page_table
        self.answers = {}
        self.requests = 0
        self.first_hits = 0

    def request(self, port, warp, ctx, va):
        answer = self.start(port, warp, ctx, va)
        while answer is None:
            self.replay()
            answer = self.answers.pop((port, warp), None)
            if answer is not None:
                break
            sent = self.send()
            if sent is None:
                raise RuntimeError("request parked with nothing outstanding")
            self.fill(self.page_table.walk(sent[0], sent[1]))
        return answer

    def start(self, port, warp, ctx, va):
        """First lookup. Returns the answer, or None when the request is parked."""
        self.requests += 1
        self.tlb.count(port, "lookups")
        answer, hit = self.lookup(port, warp, ctx, va, WAKE_PLAIN)
        self.first_hits += hit
        return answer

    def lookup(self, port, warp, ctx, va, kind):
        tlb = self.tlb
        vpn = vpn_of(va)
        if isinstance(kind, int):
            tlb.unpark(port, warp)
            return (0, kind), False
        pointer = tlb.filter_probe(port, warp, ctx, vpn)
        index = tlb.l0_lookup(port, warp, ctx, vpn, pointer)
        if index is not None:
            tlb.count_l0_hit(port, index == pointer)
            entry = tlb.l0.entries[index]
            tlb.l0_commit([(port, warp, index)], None)
            return entry.answer(va), True
        tlb.park(port, warp, ctx, va)
        probe = tlb.l1_probe(ctx, vpn, kind == WAKE_FORCE)
        answer = tlb.l1_answer(port, probe, va)
        refill = tlb.l1_resolve(port, warp, ctx, va, probe)
        if refill is not None:
            tlb.l0_commit([], refill)
        return answer, False

    def replay(self):
        """Looks up every woken request again. Returns the answers given."""
        given = {}
        self.tlb.retry_wake(None in self.tlb.queue.entries)
        for port in range(len(PORTS)):
            for warp in self.tlb.woken(port):
                ctx, va, kind = self.tlb.take_replay(port, warp)
                answer = self.lookup(port, warp, ctx, va, kind)[0]
                if answer is not None:
                    given[(port, warp)] = answer
                    self.tlb.answered(port, warp)
        self.answers.update(given)
        return given

    def send(self):
        return self.tlb.load_request()

    def fill(self, fill):
        tlb = self.tlb
        owner = tlb.fill_owner(fill)
        if owner is None:
            return
        tlb.fill_write(fill, owner)
        translation = tlb.fill_resolve(fill, owner)
        if translation is not None:
            tlb.l0_commit([], translation)

    def invalidate(self, scope, ctx=0, vpn=0, held_fill=None):
        self.tlb.invalidate_mark(scope, ctx, vpn, held_fill)
        self.tlb.invalidate_l0(scope, ctx, vpn)
        self.tlb.invalidate_l1(scope, ctx, vpn)

    def hit_rate(self):
        return self.first_hits / self.requests if self.requests else 0.0

# ---------------------------------------------------------------- workloads

SEEDS = (0x2545F491, 0x9E3779B9)
HOT_PAGES = 20
MIXED_REQUESTS = 20000


def page_base(size, number):
    return size << 40 | number << (12 + PAGE_SHIFT[size])


def hot_page(k):
    size = (SIZE_4K, SIZE_4K, SIZE_64K, SIZE_2M)[k % 4]
    return 1, size, 0x40 + k


def cold_page(j):
    if j % 8 == 0:
        return 2, SIZE_64K, 0x800 + (j >> 3)
    return 2, SIZE_4K, 0x20000 + j


def l1_page(k):
    return 1, SIZE_4K, 0x1000 + k


def page_request(page, offset_draw):
    ctx, size, number = page
    page_bytes = 1 << (12 + PAGE_SHIFT[size])
    return ctx, page_base(size, number) | offset_draw & (page_bytes - 1)


def workload(name, port):
    """Yields (warp, ctx, va) for one port, without end."""
    generator = Xorshift(SEEDS[port])
    current = [hot_page(warp % HOT_PAGES) for warp in range(WARPS)]
    i = 0
    while True:
        warp = i % WARPS
        if name == "hit":
            page = hot_page(warp % 8)
        elif name == "l1":
            page = l1_page((i + 32 * port) % 64)
        else:
            choice = generator.draw()
            select = choice & 0xFF
            if select < 224:
                page = current[warp]
            elif select < 248:
                limit = 1 + (choice >> 16 & 0xFF) % HOT_PAGES
                page = hot_page((choice >> 8 & 0xFF) % limit)
                current[warp] = page
            else:
                page = cold_page(choice >> 8 & 0x3FFF)
        ctx, va = page_request(page, generator.draw())
        yield warp, ctx, va
        i += 1


def stream_hit_rate(l0_entries, requests=MIXED_REQUESTS):
    """Untimed L0 hit rate of the mixed workload, ports taken in turn."""
    model = StreamTlb(HashPageTable(), l0_entries)
    page_table = model.page_table
    streams = [workload("mixed", port) for port in range(len(PORTS))]
    for _ in range(requests):
        for port, stream in enumerate(streams):
            warp, ctx, va = next(stream)
            if model.request(port, warp, ctx, va) != page_table.expected(ctx, va):
                raise AssertionError(f"wrong answer for va {va:#x}")
    return model.hit_rate()


def main():
    for entries in range(12, 21):
        print(f"untimed l0_hit_rate_E{entries} {stream_hit_rate(entries):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
