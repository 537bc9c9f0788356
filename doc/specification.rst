=========================
Kildare-TLB specification
=========================

1 Design
========

Kildare-TLB is the two-level translation buffer of one GPU shader core. It sits
between the core's load-store and texture address paths and the shared MMU,
and it translates 48-bit virtual addresses into 40-bit physical addresses for
4 KB, 64 KB and 2 MB pages in 16 contexts.

Each of the two lookup ports keeps a last-page register for each of its 32
warps, which names the L0 entry that mapped the warp's last page. Behind these
sits a fully associative L0, searched by both ports in the same cycle. An L0
miss probes the L1, which is split by page size into 14 SRAM macros read in
parallel. An L1 miss enters a 16-entry miss queue that merges misses to one
page and sends requests to the MMU. Fills write the L1 and the L0 and wake the
waiting requests, which are replayed through their port. A register port on
its own clock carries enables, counters and readback.

What is seen at the pins, including every latency, ordering rule and register,
is specified in the *Kildare-TLB interface*. This document describes how the
block is built. The block is implemented flat as one level, ``kildare_tlb``,
on ASAP7.

The design parameters are given in the following table.

=============== ================================ =============================================
Parameter       Value                            Note
=============== ================================ =============================================
``L0_ENTRIES``  20 (12 to 20 accepted)           Chosen so that the placed cell count comes
                                                 nearest the estimate of section 13.1
Warps           32 per port
Contexts        16
Miss queue      16 entries
=============== ================================ =============================================

2 Block diagram
===============

The following figure shows the main units and the data flow.

::

   north edge
   +---------------------------------------------------------------------+
   | L1 macro band: 4 KB ways 0-3 (tag, data) | 64 KB ways 0-3, 2 MB 0-1 |
   | P1 compare and parity in the channels                               |
   +---------------------------------------------------------------------+
          ^ P0: set, enables, write data             | P1: hit, parity, data
          |                                          v
   +-------------------+                     +------------------+
   | P0 arbiter        |<-- reset walk       | P2 select        |--> response
   |                   |<-- invalidation <---|----- mmu_inv_*   |    registers
   |                   |<-- fill input <-----|----- mmu_fill_*  |
   |                   |<-- readback         +------------------+
   |                   |<-- miss buffers              |
   +-------------------+                     +------------------+
                                             | P3 resolve       |
                                             |  L0 write -------+--> L0
                                             |  miss queue (16) +--> mmu_req_*
                                             |  wake -----------+--> parked tables
                                             +------------------+

   Port pipeline, one for lsu and one for tex, along the south edge:

   *_req_* --> A (2) --> F ----------> L ---+--> response register --> *_rsp_*
                  ^      |             |    |
   parked table --+   last-page       L0    +--> miss buffer (2) --> P0 arbiter
   (replays)          registers

   cfg_* --> front end (cfg_clk) == synchronizers ==> registers, counters (clk)

3 Port pipelines
================

3.1 Stages
----------

Each port has an input buffer (A), a stage that reads the last-page register
(F) and a stage that searches the L0 (L), as the following table shows. The
edges are those of a request transferred in cycle 0.

===== ==== ===============================================================================
Stage Edge Work in the cycle before the edge
===== ==== ===============================================================================
A     1    The request is registered at the south pins into the two-entry input buffer
F     2    A woken replay, or else the head of the input buffer, is chosen. Its warp's
           last-page register is compared (valid, ctx, VPN masked by the held size), and
           the request is registered in the F register with the filter hit and L0 index
L     3    A filter hit reads the named L0 entry. A filter miss searches all L0 entries.
           An L0 hit or a fault replay forms the PA and fault code and writes the
           response register at the pins. A miss is passed to the miss buffer, and the
           warp's parked entry (va, ctx) is written
===== ==== ===============================================================================

``*_req_ready`` is a register, set at each edge when the input buffer will
hold at most one request after that edge, and ANDed with the core reset.

3.2 Holds and the response reservation
--------------------------------------

The response register of a port is written either by the L stage or by P2.
When the L1 pipeline grants a port's lookup in cycle *c*, the result is due at
edge *c* + 3, and the grant marks that edge in the port's two-bit reservation
shift register. At a marked edge the L stage holds only if its content would
write the response register (an L0 hit or a fault replay). The hold is decided
by the mark alone, whether or not the L1 result turns out to be a hit.

A miss in the L stage moves to the miss buffer at any edge, marked or not,
provided the buffer has room after that edge's grant. A full buffer holds the
L stage. A held L stage holds the F register, and the input buffer absorbs two
held cycles before ready falls. With these rules one port alone keeps one probe
entering the L1 in every cycle.

3.3 Miss buffer, parked table and replays
-----------------------------------------

The miss buffer holds two lookups, each with its warp, ``va[47:0]``, ``ctx``
and ``force_l1``, in arrival order. The parked table holds, for each warp, the
``va`` and ``ctx`` of the request that missed, its state and its retried bit.
The states are given in the following table.

================ ==================================================================
State            Meaning
================ ==================================================================
Idle             No request of the warp is parked. The request may be in the port
                 pipeline, the miss buffer or the L1 pipeline
Parked           The request is a waiter of a miss queue entry
Marked for retry The request got no entry at P3 and waits for a retry wake
Woken            The request waits to enter F, with its kind. The kinds are a
                 replay with ``force_l1``, a plain replay, and a fault replay with
                 its code
================ ==================================================================

The retried bit is set by the first retry mark of a request and cleared at the
edge at which the request joins a miss queue entry, or at the edge after its
response, which is read from the response register to keep the L0 search off
these flops. It stays
set while the request replays, so that the request keeps its turn among the
retried requests of section 7.1. A warp marked for retry is woken only as its
port's turn holder, as section 7.1 gives.

A wake from P3 is registered in the parked table at the end of P3. From the
next cycle the woken warps enter F ahead of the input buffer head, one per
cycle, in rotating order: the lowest-numbered woken warp above the warp whose
replay F took last, or else the lowest-numbered woken warp. The choice is
registered, made a cycle ahead for both outcomes of that cycle (F moving or
held), which keeps the priority encoder off the F compare path. A register
holds the mask of warps above the last one taken. A replay with ``force_l1``
probes the L1 on an L0 miss whatever ``l1_enable`` says. A fault replay does
not search the L0 and writes its fault code with PA 0 in the L stage.

3.4 Last-page registers
-----------------------

Each port holds 32 last-page registers of about 48 bits (valid, ctx, VPN,
size and L0 index). The warp's register is written at the edge at which its
lookup leaves L with an L0 hit, and it then names the entry that hit. With
``filter_enable`` or ``l0_enable`` clear, no register is used or written.

4 L0
====

4.1 Entries and search
----------------------

The L0 holds ``L0_ENTRIES`` entries in flops, each of 75 bits: valid, ctx,
size, VPN, PPN, perm and the not-recently-used (NRU) bit. The VPN and PPN bits
below the page size are stored as 0. An entry matches a lookup when it is
valid, its ctx equals the lookup's and its VPN equals the lookup's VPN masked
by the entry's size. The L0 has two search ports, one for each L stage, and
one write port that searches too. When several entries match, the
lowest-numbered one is used.

4.2 Write, victim and pointer clearing
--------------------------------------

The L0 takes at most one write per cycle, from P3 (an L1 hit without parity
error, or a written fill), and none while ``l0_enable`` is clear. The write
first looks for an entry with the same ctx, size and masked VPN and overwrites
it. Otherwise the victim is the lowest-numbered invalid entry, or else the
lowest-numbered entry whose NRU bit is clear.

The same-entry compare is made one cycle ahead. At the edge that moves an
operation from P2 to P3, the L0 registers for each entry whether the
operation's ctx and masked VPN match the entry as that edge leaves it, with
an entry written at that edge compared against the write's own page. In the
write's cycle only the valid bit and the size are compared, so the victim
choice and the clearing of pointers follow a registered match.

An L0 hit and an L0 write set the entry's NRU bit. When setting the bits of a
cycle would leave all bits set, all other bits are cleared, so a clear bit
always remains. This holds for ``L0_ENTRIES`` of 4 or more, since at most
three entries (two L-stage hits and one write) are used in one cycle. An invalidation clears the valid and NRU bits of the entries
that it removes.

In the cycle of a write, and of an invalidation's clear, every pointer to an
affected entry is cleared: the 32 last-page registers of both ports, the
filter hit held in each F register, and a last-page update landing at the same
edge. The landing update is dropped one cycle after the edge, which keeps the
encoded search index off the clear path. This is safe because its warp has
just been answered and cannot look up again before the drop. A lookup in the
L stage in that cycle reads the entry as it was before the edge.

5 Memories
==========

5.1 Macros
----------

The L1 uses 14 ASAP7 fake-RAM macros, each behind a wrapper, as the following
table shows. All are single-port, with a registered address, a chip enable, a
write enable and no write mask.

================ ======================= ===== ====== ========= ===========================
Array            Macro                   Count Sets   Set index Tag
================ ======================= ===== ====== ========= ===========================
4 KB tags        ``fakeram7_256x34``     4     256    VPN[7:0]  VPN[35:8], 28 bits
4 KB data        ``fakeram7_256x32``     4     256    VPN[7:0]
64 KB ways       ``fakeram7_128x64``     4     128    VPN[10:4] VPN[35:11], 25 bits
2 MB ways        ``fakeram7_128x64``     2     128    VPN[15:9] VPN[35:16], 20 bits
================ ======================= ===== ====== ========= ===========================

Behavioural models of the three macros are the project's own. Each registers
its read address at the clock edge, as the macro does, so a read sees a write
made to the same address at an earlier edge. The Liberty views of the macros
exist for the typical corner only and are derated by 10% at every corner, so
every figure that rests on them is an estimate.

5.2 Word layouts
----------------

Every stored word has even parity, so the XOR of the whole word, parity bit
and unused bits included, is 0. A zero word is therefore an invalid word with
good parity. The layouts are given in the following table.

============ ====== ====== ======= ======= ========== ======= =========
Word         Unused Parity Valid   Ctx     Tag        Perm    PPN
============ ====== ====== ======= ======= ========== ======= =========
4 KB tag            33     32      31..28  27..0
4 KB data           31                                30..28  27..0
64 KB        63..58 57     56      55..52  51..27     26..24  23..0
2 MB         63..48 47     46      45..42  41..22     21..19  18..0
============ ====== ====== ======= ======= ========== ======= =========

The PPN field holds PA[39:12], PA[39:16] and PA[39:21] for the three sizes,
and a 4 KB data word goes with the tag word of the same way.

5.3 Way choice
--------------

A lookup that misses records in its miss queue entry the valid bits of the ten
ways that its probe read (4 + 4 + 2), since a macro cannot be read and written
in one operation. A fill writes one way of its own size at the set that the
fill's VPN selects. It takes the lowest way whose recorded valid bit is clear,
or else the next way of a round-robin counter kept for that size.

5.4 Arrays in flops
-------------------

The smaller arrays stay in flops, as the following table shows.

================================= ================== ================
Array                             Size               Clock gate group
================================= ================== ================
Last-page registers, per port     32 x 48 bits       One per warp
Parked table, per port            32 x 58 bits       One per warp
L0                                ``L0_ENTRIES`` x   One per entry
                                  75 bits
Miss queue                        16 x 133 bits      One per entry
Registers and counters            about 660 bits     Counters, the rest
================================= ================== ================

6 L1 pipeline
=============

6.1 Stages
----------

One operation enters the L1 pipeline per cycle. The stages are given in the
following table, for a lookup that enters the miss buffer at edge 3 and is
granted in cycle 3.

===== ==== ===============================================================================
Stage Edge Work in the cycle before the edge
===== ==== ===============================================================================
P0    4    Arbitration. Set indices, enables and write data are driven to the macros,
           which register them at the edge
P1    5    Macro read. Beside each macro the channel logic compares valid, ctx and tag
           and checks parity, and registers the hit, parity error and data of each way
P2    6    Smallest page first, then lowest way. The PA and fault code are formed and
           written into the port's response register on a hit or a parity error
P3    7    Hit: L0 refill. Miss: merge, allocate or retry mark. Fill: L0 write, miss
           queue update and wake-up
===== ==== ===============================================================================

With ``l1_enable`` clear, a lookup without ``force_l1`` still passes P0 to P3
in order but is treated at P2 as a miss, and its parity is not checked.

6.2 Operations
--------------

The operations that can enter P0 are listed in the following table, highest
priority first. Lookups of the two ports alternate when both have one waiting.

======== ==================== =================================================================
Priority Operation            Work
======== ==================== =================================================================
1        Reset walk           Writes zero words at one set address in all 14 macros, for set
                              addresses 0 to 255, after each core reset
2        Invalidation step    A probe read, or a zero write to matching ways (section 7.4)
3        Fill                 At P0, finds its own entry, decides whether it is written and
                              writes one way. At P3, writes the L0 and updates the queue
4        Readback             Reads one macro at one set. At P1 the word is placed in
                              ``L1_DATA0`` and ``L1_DATA1``
5        Lookup               Reads all 14 macros. P1 to P3 as in section 6.1
======== ==================== =================================================================

No lookup and no fill enters P0 while an invalidation is pending. A readback
may enter in a cycle that the invalidation does not use. Because every
operation passes the stages in order, each probe sees every write made before
it, and each P3 sees the miss queue as every earlier operation left it.

7 Misses, fills and invalidations
=================================

7.1 Miss queue
--------------

The miss queue holds 16 entries in flops, with the fields given in the
following table.

============ ===== ================================================================
Field        Bits  Meaning
============ ===== ================================================================
valid        1     Entry in use
sent         1     Taken by the MMU
presented    1     In the MMU request register, which counts as sent for the freeing
                   rule of section 7.3
stale        1     Its fill will be written nowhere
ctx          4     Context
vpn          36    Requested 4 KB VPN, exact
waiters      64    One bit for each port and warp
recorded     10    Valid bits read by the probe that allocated the entry
age          15    Allocation order, as a row of an age matrix
============ ===== ================================================================

A lookup that misses at P3 is compared with every valid entry on ctx and exact
VPN, whatever the entry's state. On a match its bit is added to the waiters.
Otherwise it allocates the lowest free entry if the sharing rule below allows
it, and is marked for retry in its parked table if not.

The registers that share free entries among retried requests are given in
the following table. The retried bits are in the parked tables, and the others
sit beside the miss queue.

================ ======== =========== ===========================================
Register         Bits     Reset       Meaning
================ ======== =========== ===========================================
retried          2 x 32   0           Per port and warp, the retried bit of
                                      section 3.3
rotation point   2 x 5    31          Per port, the warp whose retried request
                                      last allocated an entry on that port
last port        1        ``lsu``     The port of the last entry allocated to a
                                      retried request
admit            1        None        The allocation decision of the miss in P3,
                                      formed at P2 and read only with it
================ ======== =========== ===========================================

The turn holder of a port is the lowest-numbered warp with its retried bit set
above the port's rotation point, or else the lowest-numbered warp with its
retried bit set. While no retried bit is set, any miss may allocate. While a
retried bit is set on either port, only the request of its port's turn holder
may allocate, and a new miss is marked for retry even when an entry is free.
While retried bits are set on both ports, the turn holder of the port named by
the last port register may not allocate either, so that the two ports take
turns.
When a retried request allocates, its port's rotation point is set to its warp
and the last port register to its port, at the edge of the allocation.

After reset the last port register names ``lsu``, so ``tex`` takes the first
entry that both ports' retried requests contend for.

The decision is formed at P2 from the retried bits, the rotation point and
the last port register, once for each outcome of the miss then in P3
(marked, merged or allocated), and that outcome selects it into the admit
register. The P3 allocation therefore gains one input from a flop after the
page compare, so the clock gate enables of the entries gain no other term.

In each cycle in which some entry is free, the turn holder of each port is
woken as a plain replay if it is marked for retry. Other retried warps stay
parked, and no fill wakes a retried warp. The wake is registered in the
parked table and joins the rotating order of section 3.3 a cycle later. A
turn holder can therefore be woken for an entry that the other port takes
before its replay reaches P3. Its replay is then marked for retry again, and
it is woken again while an entry is free. A turn holder refused only because
of the port turn is woken again in the same way, without waiting for a fill.
Without this the block could stop with free entries and no fill
outstanding.

7.2 Miss requests
-----------------

In each cycle the oldest entry that is neither sent, presented nor held as the
next request is chosen, and a next-request register takes it when empty. The
request register presents its entry on ``mmu_req_*``. When it is empty, or when
``mmu_req_ready`` is high while it presents an entry, it loads the next request
and sets that entry's presented bit, and the next-request register takes the
current choice. ``mmu_req_ready`` is the one input that is used before a
register. It is the load enable of these two registers and sets the sent bit
of the entry presented. Because the next request is chosen a cycle ahead, no
entry is taken twice and the MMU can take one request per cycle.
``mmu_req_port`` is formed from the waiters when the entry is loaded into the
request register. An entry freed while it is held as the next request leaves
that register. An entry freed at P3 at the edge at which it would move into the
request register is not presented, and the request register stays empty for
that cycle. An entry chosen in the cycle in which it is freed is not loaded
either. Otherwise the MMU would take a request for a freed entry.

7.3 Fills
---------

A fill is taken into the fill input register, and ``mmu_fill_ready`` is a
register set at each edge after which that input will be empty. In P0 the fill
is compared with the sent entries on ctx and exact VPN to find its own entry,
whose stale bit is read at that moment. It is written only if
all of the following hold:

- its own entry exists and is not stale,
- its status is ok and its size is not 3,
- no fill that is being written is ahead of it in P1 to P3 with the same ctx
  and a page that holds its VPN.

The last condition keeps a second fill of one large page from being written
before the first one reaches P3. It avoids a second L1 way holding the same
page. It is not needed for translation safety, since both fills carry the
same translation. A written fill writes one way at P0, with
the parity bit inverted if ``INJECT`` is armed, and at P3 writes the L0 and
wakes its own entry's waiters with ``force_l1``. Every other entry of that ctx
whose VPN lies in the filled page has its waiters woken the same way. Such an
entry is freed if it is neither sent nor presented, and otherwise becomes stale
with no waiters. A fill of a stale entry wakes its waiters as plain replays. A
fill of a non-stale entry that is not written because of its status or size
wakes the waiters as fault replays, with code 2 for status 1 and code 3
otherwise. The wake-up follows the state of the own entry at P3, and in each
case that entry is freed there. A fill that matches no sent entry passes the
pipeline and changes nothing.

7.4 Invalidations
-----------------

An invalidation runs in the steps given in the following table. The cycles are
counted from the first cycle in which ``mmu_inv_valid`` is high, with nothing
else in progress.

====== ========================================================================================
Cycle  Step
====== ========================================================================================
0      ``mmu_inv_valid`` is sampled at edge 1. From cycle 1 no lookup and no fill enters P0
1..4   Operations in P1 to P3 drain. The drain is seen one cycle after P3 is empty, which
       keeps the stage valid bits off the sequencer's next-state logic
5      The L0 entries in scope are found. Miss queue entries in scope are marked stale
       (page scope compares VPN[35:9]), which also covers a fill held at the input through
       its own entry
6      The L0 entries found are cleared, and every pointer to them. The compare and the
       clearing take a cycle each, to keep them out of one timing path
6..    Page scope: one probe read of the three sets, then one zero write to every matching
       way two cycles later. Context scope: for set addresses 0 to 255, a probe read and,
       two cycles later, a zero write to the ways of that ctx, in the order read s, read
       s + 1, write s, write s + 1. All scope: zero writes at all 256 set addresses, as the
       reset walk
last   ``mmu_inv_ready`` is high in the cycle after the last write, and the counters count
       the invalidation
====== ========================================================================================

A 4 KB way is cleared by writing zero into both its tag and its data word.
The 128-set macros take part only for set addresses below 128. The steps do not
check parity.

8 Register port and clock-domain crossing
=========================================

The register file and counters are in the ``clk`` domain. The front end on
``cfg_clk`` holds about 80 flops: a register of ``cfg_req``, the held command
(``cfg_write``, ``cfg_addr``, ``cfg_wdata``), the request level passed to the
core, a two-flop synchronizer of the core's acknowledge level, the ``cfg_ack``
register, the ``cfg_rdata`` register and a reset synchronizer of ``rst_n``
(``u_cfg.u_core_reset``). The core side holds a two-flop synchronizer of the
request level, the acknowledge level and a read-data register. Neither
read-data register has a reset. The acknowledge synchronizer is reset by the
core reset through ``u_cfg.u_core_reset``, not by ``cfg_rst_n``.

An access runs as the following table shows.

=========== ============================================================================
Domain      Step
=========== ============================================================================
``cfg_clk`` ``cfg_req`` rises. The command is captured, and the request level rises
            once the synchronized acknowledge is low
``clk``     The synchronized request rises. The core performs the access, loads its
            read-data register on a read, and raises the acknowledge level one cycle
            later
``cfg_clk`` The synchronized acknowledge rises. ``cfg_rdata`` is loaded from the core's
            read-data register and ``cfg_ack`` is set
``cfg_clk`` ``cfg_req`` falls, and the request level falls with it
``clk``     The synchronized request falls, and the acknowledge level falls
``cfg_clk`` The synchronized acknowledge falls, and ``cfg_ack`` is cleared
=========== ============================================================================

The command and read data cross as buses that are held stable while the
synchronized level that qualifies them is high. Their paths are bounded in the
constraints to one period of the destination clock. The core serves a request
only on the rise of its synchronized level, so a request that falls before it
is synchronized is never served. A register port reset lowers the request
level, and the core drops its acknowledge. Because the acknowledge
synchronizer keeps running through that reset and a new request waits until
it shows the acknowledge low, an acknowledge left from an abandoned access is
never taken for a new one.

The front end sees the core reset through ``u_cfg.u_core_reset``, which is
asserted at once with ``rst_n`` and released on the second ``cfg_clk`` edge
after ``rst_n`` rises, after the core's own release. While it is asserted,
the request level is held low, the acknowledge synchronizer is cleared and
``cfg_ack`` is held low. The register of ``cfg_req`` and the held command
are not reset by it, so an access in progress stays pending. The core clears its
acknowledge level in its own reset, and the request level stays low until the
release, so no acknowledge from before the reset reaches the front end. At
the release the request level rises again if ``cfg_req`` is still high, and
the core performs the access, even if it had performed it before the reset.
An access whose ``cfg_req`` has fallen by then is not performed again.

9 Clocks, resets and modes
==========================

9.1 Resets
----------

Each domain has a reset synchronizer of two flops that asserts asynchronously
and releases on the second edge of its clock, and the register port front end
has a third, of ``rst_n`` on ``cfg_clk`` (section 8). All other flops reset
synchronously, because the ASAP7 scan flops have no asynchronous reset. Every
``ready`` and ``valid`` output and ``cfg_ack`` is the AND of its register and
the synchronized reset of its domain, so it falls in the instant the reset is
asserted. ``cfg_ack`` is also ANDed with the front end's synchronized core
reset, so it falls as ``rst_n`` is asserted too. After a core reset the reset
walk of section 6.2 runs and the ready outputs stay low until it ends.

With ``test_mode`` high the reset synchronizers are bypassed, and each reset
pin drives the reset of its domain directly. The control outputs still fall as
the pin falls. Every flop with a reset takes its reset value at the first
rising edge of its clock while the pin is low, because each clock gate in front
of such flops has the reset in its enable. The block therefore reaches the
same state as after a functional reset, and the 4-cycle minimum of the
*Kildare-TLB interface* (section 7.12) applies in both modes. The release
reaches the flops without synchronization, so the pin must change away from
the rising edge of its clock, as a tester that drives it from that clock does.
The reset walk starts at the first edge after the release of ``rst_n``, and
the ready outputs are first high in cycle 257 instead of cycle 259.

``test_mode`` may stay high after the release, and the core then works as in
functional mode. The register port must not be used meanwhile, because its
crossings are then neither synchronized nor timed. When ``test_mode`` falls,
each domain takes its reset from its synchronizer again. The synchronizer was
reset by the pin and releases on the second edge of its clock after the pin's
release, so a fall after that edge changes nothing. An earlier fall holds the
domain in reset until that edge, and the core then runs its walk again with
the timing of a functional reset.

9.2 Modes
---------

The two modes are given in the following table.

========= =============== ============= ============================================
Mode      ``scan_enable`` ``test_mode`` Clocks
========= =============== ============= ============================================
``func``  0               0             Rated frequencies, asynchronous to each
                                        other
``shift`` 1               1             Both 100 MHz, timed as related clocks
========= =============== ============= ============================================

9.3 Scan and clock gating
-------------------------

Full scan uses eight chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched
after placement and balanced to within one flop of each other. Each chain
takes one horizontal band of the core. Within it, the flops behind one clock
gate stay together, ordered by location, and the gate groups follow one
another along the band, with the ungated flops last. A chain therefore
crosses between gated branches of the clock tree once a gate rather than at
almost every stage, which keeps the hold buffers on the scan paths few. The ``cfg_clk`` flops form the head of chain 0, which then crosses to
``clk`` flops through a lockup latch. No chain ends on the first stage of a
synchronizer.

The leaves of the clock tree do not exist when the chains are stitched, so
each chain is reordered by leaf after the tree is built. A chain keeps its
flops and its gate groups in their order, and within a group the flops are
taken leaf by leaf, with the leaves and the flops of each leaf in
nearest-neighbour order from the point where the group is entered. The
``cfg_clk`` head of chain 0 with its lockup latch and the last flop of every
chain keep their places. The chain report is written again, and a repair
buffer that the new order leaves without a load is removed. In trial t2 the
reordering brought the hold buffers at global route from 2,827 to 2,684.

In ``test_mode`` the reset synchronizers pass the reset pins
straight through, and each crossing synchronizer passes its input to its
output, so that both are controllable in test.

Clock gates are ASAP7 ICG cells, instantiated through a wrapper, one for each
register group with a common enable (section 5.4, and the L1 stage registers).
The test enable of every gate is ``scan_enable``, so every clock runs in
``shift``. A gate's enable meets a clock that arrives before the clock of
the flops behind it, by the delay of the tree below the gate, so each enable
comes from registers through little logic. A warp's last-page and parked
registers are clocked whenever its request is in the L stage, and take their
new values only as the L stage decides (a last-page register written by a
request that does not hit is left invalid). The two-slot miss buffers load
through enables, not gates, since their loads follow the L0 search and the
grant. Synchronizers and SRAMs are also instantiated through wrappers.

10 Floorplan
============

10.1 Outline and macro band
---------------------------

The outline is a rectangle twice as wide as tall, sized for 53% starting
utilization (cells at synthesis and macros over the core). Its size is derived
in section 13.1 from the estimate. The first synthesis fixes it, and it is
locked at RTL freeze.

The macros form a band along the north edge, flush with it. Fake-RAM pins lie
on the west edge of the macro on M4, so macros stand in pairs whose pin edges
face a channel. Each channel must hold rows at least 14 um long inside the
0.6 um row halos, since shorter rows receive no tap cells. The channels hold
the P1 compare and parity logic, the hold buffers on the macro inputs and the
spare gates of the late change (section 15). The placement from west to east is given in the following table.

======== ===================================================================
Position Contents
======== ===================================================================
West     4 KB ways 0 to 3, each a tag macro (mirrored), a channel and a data
         macro (unmirrored). The data macro of one way abuts the tag macro of
         the next
East     Three columns of two 128x64 macros. The first (mirrored) holds 64 KB
         ways 0 and 1 and faces the second (unmirrored, 64 KB ways 2 and 3)
         across a channel. The third (unmirrored, 2 MB ways 0 and 1) is flush
         with the east edge and faces its own channel
======== ===================================================================

The six channels share the width that the macros leave, as section 13.2
derives.

10.2 Logic
----------

P2 sits south of the band at its centre. The L0 and P3 sit between P2 and the
port pipelines. The port pipelines, last-page registers and parked tables lie
along the south edge under their interleaved pins, and the miss queue, fill
and invalidation logic lie under the MMU pins at the east end. The register
port front end sits by its pins on the west edge.

10.3 Pins
---------

The south edge carries 381 signal pins, alternately on M5 and M7, spread
evenly over the core's width with one pitch left at each end. From west to
east they are:

1. The lookup group, in the load-store unit's order, with each bit of ``lsu``
   followed by the same bit of ``tex``: ``req_valid``, ``req_ready``,
   ``req_va[0..47]``, ``req_warp[0..4]``, ``req_ctx[0..3]``, ``rsp_valid``,
   ``rsp_pa[0..39]``, ``rsp_fault[0..2]``, ``rsp_warp[0..4]`` (216 pins).
2. ``mmu_req_*`` (44 pins), ``mmu_fill_*`` (77 pins) and ``mmu_inv_*``
   (44 pins), each in the order of the port table of the *Kildare-TLB
   interface*, buses from bit 0.

The west edge carries 97 pins, alternately on M4 and M6, spread from the foot
of the macro band (less its 1.0 um row halo) down to the core's south edge.
From north to south they are ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``,
``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr[0..7]``,
``cfg_wdata[0..31]``, ``cfg_rdata[0..31]``, ``scan_enable``, ``test_mode``,
``scan_in[0..7]`` and ``scan_out[0..7]``. The pin order is written once in the
flow's pin-order file and does not move afterward.

11 Power grid
=============

The grid uses the standard-cell rails on M1 and M2 and straps on M8
(horizontal, 0.24 um) and M9 (vertical, 0.48 um). The M9 straps of each net
repeat every 8 um, so that straps of both nets cross even the narrowest macro
(8.36 um), and the M8 straps every 10.8 um. pdngen places no rail via stack
through or beside an M8 strap, so the M8 straps are drawn after it, each over
a rail of its own net, and joined to that net's M9 straps by VIA89 cuts. Stacked vias two cuts wide join each M9 strap
to every rail of its net that it crosses, and to the macros' M4 supply pins
beneath it. Those over the macros lie off the rail rows, so an M8 strap is
broken, 120 nm clear, around every stack pad of the other net near it and
around every stack pad of its own net that it does not wholly cover; a
segment that crosses no M9 strap of its net is left out. The flow's ASAP7
KLayout deck judges the grid's layers V7 to M9 over the whole die, apart
from three rules that pdngen's own stack vias break at every crossing
(``make check_supply_drc``). Every M9 strap is brought out as a supply pin, and these pins are
the feed points. No signal is routed above M7.

12 Clock tree
=============

``clk`` enters on the west edge and drives about 12,150 flops through 203
clock gates, and the 14 macro clock pins. The tree is built by clock tree
synthesis from LVT buffers (BUFx4 to BUFx12, a BUFx24 root), with its wires
modelled on M5, and without dummy loads (746 in run be-15, which took 0.101 mW
on the workload). The macro clock pins are taken off the net before the tree
is built and hung on it afterwards, each on a leaf buffer of its own beside
its pin, driven from the net that feeds the nearest leaf of the register tree.
Built with the registers, the macros would get a shallow tree of their own and
be clocked well before the flops that feed them.

The port budgets count from the mean clock arrival of all ``clk`` registers,
and every register on a port path must lie near it. The gated branches
arrive later than the ungated ones and pull the mean late. After the tree,
each group of port registers on one leaf that lies more than 20 ps from the
mean at SS gets a buffer of its own: an early group behind one more buffer on
its leaf, a late group on a copy of its leaf buffer one level up the tree,
delayed by further buffers until it lies within 15 ps. That holds on the
tree stage's estimated wires (26.0 ps over all port registers in run be-18).
On the routed database of run be-20 the port registers lie up to 32.3 ps
from the mean at SS, and section 13.3 budgets that offset.

Clock slew at the flops is held to the sign-off limit of 60 ps at TT. The tree
builder bounds a leaf cluster's diameter, but places the leaf buffers of a
small gated tree at the branch points of its H-tree, up to 63 um from their
sinks, and its M5 wire model reads a leaf routed on the narrow lower layers at
a third of its slew. Before the macro and port-register steps, every leaf of
both clocks is therefore estimated at SS with the platform's clock wire model,
and a leaf whose worst sink exceeds 35 ps is cut into groups of at most 30 um
half-perimeter, each driven by a copy of the leaf buffer at the group's
centre. The 35 ps come from run be-7: its five leaves that broke the limit
once routed (81.2 ps) were estimated so at 52 to 70 ps at TT, 1.03 to 1.2
times higher at SS, and routed up to 1.57 times above the estimate. A leaf cut
into two groups keeps its tree level, the copy hanging on the leaf buffer's
input net. A leaf cut into more than two groups gets a BUFx12 of its own on
that net, at the centre of the groups, and the leaf buffer and its copies hang
on the BUFx12, one level lower. In run be-9 the copies of such leaves hung on
the input net itself, which then reached across 75 to 115 um and made their
flops, and every other leaf on that net, the latest of the tree. ``cfg_clk``
drives only the front end and has a small tree of its own near the west pins.
The constraints are sourced again after clock tree synthesis, so that the port
budgets count from the propagated clock.

After the slew bound, and before the macro and port-register steps, the leaves
of ``clk`` are balanced at SS with the same clock wire model. A leaf whose
flops arrive on average more than 20 ps before the mean of all ``clk`` flops
gets a BUFx4 in front of its leaf buffer, beside it. The leaves are measured
again after each round, for three rounds, so an early leaf can take up to
three such buffers. A leaf more than 30 ps late is only counted, because in
trial t2 a late leaf hung one level up the tree came out later still (latest
flop at 572 ps, then 607, 653 and 739 ps in three rounds). At the tree
stage the late end therefore stays at the split ``u_issue`` and
``u_select`` stage leaves. In trial t2 the flop arrival spread at global
route was 120.7 ps, against 143.3 ps in run be-15.

After global route the arrivals are balanced again, by the global route's
parasitics, which rank the flops of each clock gate as the routed database
does: over the 202 groups of run be-19, their mean offsets from the mean of
all ``clk`` flops correlate with the final database's by 0.92 at global
route and by 0.69 at the tree stage. In at most three rounds, each closed by
an incremental route and new estimates:

- a clock gate whose flops arrive on average more than 30 ps after the mean
  takes its clock from the input net of the buffer that drives it, where a
  buffer drives that net too and the move brings it nearer the mean; so does
  a leaf buffer whose flops are more than 30 ps late. No sink crosses a
  clock gate, and at most four pins join one net in a round;
- a clock gate or leaf more than 30 ps early, and a flop more than 30 ps
  early on a net that also drives buffers, goes behind BUFx2 delay buffers,
  one for each 25 ps beyond 10 ps, three at most;
- a buffer left without a load is removed.

Port registers, and any gate or leaf that clocks one, are left to the
port-register step that follows. In run be-20 this took the flop arrival
spread at global route from 178.0 to 67.1 ps, and the routed and extracted
database spreads over 87.2 ps at SS (151.6 ps in run be-19, built without
this step).

13 Budgets
==========

13.1 Cells and area
-------------------

``L0_ENTRIES`` was set after the first placement of the whole design. Each
entry costs about 320 cells at synthesis (44,589 cells at 16 entries and
45,854 at 20, from the trial synthesis runs recorded in the runs table), and
placement before the clock tree adds few cells, so even 20 entries stay below
the 48,000 of the estimate. The largest accepted value, 20, is therefore the
one nearest it. The reference model gives an L0 hit rate of 0.947 on the
mixed workload at 20 entries, against 0.879 at 16. The units came out larger
than their estimates below at synthesis, mostly the port pipelines, so the
hold buffers, clock tree and repair will take the final count above 48,000.

The cell estimate by unit, as placed, is given in the following table. About
41,000 of these cells exist at synthesis. The rest are hold buffers on the
macro inputs and scan paths, the clock tree and repair buffers.

================================================== ====== ======
Unit                                               Flops  Cells
================================================== ====== ======
Two port pipelines with last-page registers,       6,700  16,000
parked tables and miss buffers
L0 (16 entries, three search ports)                1,250  7,000
L1 arbitration, way compare, select and return     1,000  6,000
Miss queue, fill and invalidation                  2,100  8,000
Registers, counters and register port              900    4,000
Clock gates, synchronizers, hold, clock and        200    7,000
repair buffers
Total                                              12,150 48,000
================================================== ====== ======

The core area follows from the cell and macro areas, as the following table
derives. The mean area of the cells other than flops is an assumption.

=============================== ========= ============= ============
Item                            Count     Each (um2)    Area (um2)
=============================== ========= ============= ============
Flops at synthesis (DFFHQNx1)   12,150    0.2916        3,543
Other cells at synthesis        28,850    0.13          3,751
``fakeram7_256x34``             4         8.93 x 42.0   1,500
``fakeram7_256x32``             4         8.36 x 42.0   1,404
``fakeram7_128x64``             6         16.72 x 21.6  2,167
Cells and macros                                        12,365
Core at 53%                                             23,330
=============================== ========= ============= ============

A core of 2*h* by *h* with 2*h*\ :sup:`2` = 23,330 um2 gives *h* = 108.0 um,
which is 400 rows of 0.27 um, and a width of 216.0 um, which is 4,000 sites
of 0.054 um. Scan replacement adds 0.0729 um2 for each flop (SDFHx1 against
DFFHQNx1), or 886 um2, and the clock tree and repair add about 10% of the cell
area, or 730 um2. The placed cells then fill 8,910 um2 of the 18,256 um2 left
beside the macros, a density of 49%.

13.2 Macro band and pins
------------------------

The macros take 4 x (8.93 + 8.36) + 3 x 16.72 = 119.32 um of the 216.0 um
edge. The six channels share the remaining 96.68 um, which gives 16.09 um each
on the site grid, against 14 + 2 x 0.6 = 15.2 um needed. Two 128x64 macros are
2 x 21.6 = 43.2 um tall and stand one row halo (1.0 um) apart, since the
lowest pin of the upper macro cannot be reached on M4 against the lower
macro's obstruction. The band is therefore 44.2 um deep at its east end and
42.0 um under the 4 KB ways. The die adds four rows
(1.08 um) above and below the core and twice that at each side, which keeps it
twice as wide as tall at 220.32 x 110.16 um.

The 381 south pins at 216.0 / 382 give a pin every 0.565 um, and 1.131 um
between pins on one layer, which is 23 M5 tracks (0.048 um) or 17 M7 tracks
(0.064 um). The lookup group takes the west 122 um and the MMU group the east
94 um. The 97 west pins share 108.0 - 43.2 - 1.0 = 63.8 um below the depth of
two 128x64 macros, a pin every 0.651 um.

13.3 Timing
-----------

The timing budgets of the interfaces follow from the period, the 30 ps setup
uncertainty, the 5% derate and the flop figures of the LVT scan flop at SS
(80 ps clock-to-output at 20 ps clock slew and 4 fF, 25 ps setup). The port
budgets count from the mean clock arrival over all registers of the clock.
The port registers of ``clk`` lie up to 32.3 ps from that mean at SS in run
be-20 (23.4 ps at TT, 22.1 ps at FF), and those of ``cfg_clk`` up to 4.4 ps.
The available time is (period - external delay - uncertainty) / 1.05, from
which the setup or the clock-to-output and an offset of 46 ps for ``clk``
(45.3 ps in run be-18) and 5 ps for ``cfg_clk`` are subtracted, as the
following table shows.

======================================= ========= ======== =========== =============
Path                                    Period    External Available    Logic and wire
======================================= ========= ======== =========== =============
Register to register, ``clk``           1,066.7   0        987.3        882
Request inputs to A                     1,066.7   430      577.8        507
``*_req_ready`` output                  1,066.7   430      577.8        452
Response outputs                        1,066.7   480      530.2        404
MMU inputs (``mmu_req_ready`` included) 1,066.7   580      434.9        364
MMU outputs                             1,066.7   580      434.9        309
Register port inputs                    4,000     2,000    1,876.2      1,846
Register port outputs                   4,000     2,000    1,876.2      1,791
======================================= ========= ======== =========== =============

All figures are in ps. The tightest input is ``mmu_req_ready``, which must
reach the load enables of about 45 request register flops and one sent bit in
364 ps. The tightest outputs are the MMU outputs, whose registers therefore sit
at the east end under their pins.

The SRAM read path (P1) starts at the macro clock pin. The access of 218 ps in
the typical view becomes 240 ps with the 10% derate, which leaves
(1,036.7 - 240) / 1.05 - 25 = 734 ps for the tag compare, the 34-bit parity
tree and the wire to the channel register. The macro inputs (P0) need 50 ps of
setup, 55 ps derated, which leaves (1,036.7 - 55) / 1.05 - 80 = 855 ps for
arbitration, the wire to the band and the hold buffers. Both are
estimates. P2 must select among ten ways, form the address and cross up to
about 190 um from the farthest channel to the response registers at the south
pins within 882 ps, and it is the stage to watch.

Repair before routing works on estimated parasitics, so it aims past zero
slack by the step that routing and extraction were measured to take. In run
be-4 the worst setup path lost 16.6 ps between global routing and the
extracted routed design, and the worst hold path went from +4.0 ps to
-6.7 ps at FF, a step of 10.7 ps. Repair at the clock tree and at global
routing therefore targets the margins in the following table, and the
post-route ECO stage repairs what remains against the extracted design with
the margins that cover the step from the flow's extraction to sign-off's. In
run be-5 that step was 8.6 ps on the hold of the scan input paths (+4.1 ps in
the flow, -4.5 ps at sign-off, at FF), hence the ECO stage's 10 ps. The
scan inputs' minimum input delay is also taken 10 ps earlier in the flow's own
constraints, so that repair at the tree and at global route leaves those paths
21 ps, and the ECO stage need not add hold buffers to a routed database.

The port registers are placed by the clock tree stage with placement
estimates, which in run be-5 read 19.2 ps against 75.3 ps at global route and
69.0 ps at sign-off (limit 53.3 ps, 5% of the period). The global route stage
therefore measures them again with its own parasitics at SS and FF, and any
register more than 30 ps from the mean is moved behind one more delay buffer.

==================== ========== ========== =====================================
Repair               Setup      Hold       Slew
==================== ========== ========== =====================================
Clock tree, global   17 ps      11 ps      20% below the library limit (256 ps
route                                      of 320 ps at SS)
ECO after routing    5 ps       10 ps      none
==================== ========== ========== =====================================

The slew margin follows from run be-4, where 30 pins on three long nets of
fanout buffers (BUFx2 driving 32 loads) reached 345 ps at SS after routing,
8% over a limit that their estimates had met.

Hold repair at the clock tree and in the ECO stage after routing may take the
RVT delay cells HB1xp67 to HB4xp67, which the platform bars with its other
fractional-drive cells to ease congestion. The resizer then takes HB4xp67,
which gives about 34 ps at FF for 0.102 um2, against 13 ps and 0.073 um2 for
an RVT BUFx2. Setup and slew repair use the buffers only. In trial t3 the
hold buffers at global route fell from 2,684 to 1,433 and the cell area by
56 um2.

13.4 Power and IR drop
----------------------

The macros draw 14 x 1.5 = 21 mW when each reads in every cycle. The logic is
estimated at 15 to 25 mW, so the block draws at most about 46 mW, or 73 mA at
0.63 V. Over the 216 x 43.2 um band the macros alone draw about 2.3 W/mm2.

The ECO stage after routing recovers leakage by Vt swaps before it repairs
setup, since the flavours of a cell share one footprint and a swap keeps every
wire. A cell goes from SLVT to LVT if all its pins keep 40 ps of setup slack at
SS, and then from LVT to RVT if they keep 80 ps. Clock tree cells, clock gates
and dont_touch cells keep their flavour, as does a cell whose output slew
exceeds 150 ps at SS. Each step swaps its cells together and is timed again
with the same extraction. A step that adds slew violations is undone as a
whole, and a swapped cell on the worst path of an endpoint below the ECO
stage's setup margin at SS or hold margin at FF (section 13.3) is swapped
back, for up to three rounds. In trial e1, on the routed database of run
be-15, 4,605 swaps from SLVT to LVT and 15,277 from LVT to RVT were kept, and
the SLVT share of the standard cells ended at 3.7% after the setup repair. A
first run of e1 without the slew bound swapped 15,670 cells to RVT, added slew
violations and was undone as a whole.

The static drop is judged at SS, where 3% of 0.63 V is 18.9 mV on each rail.
The estimate below takes the M9 pins as fed along their length and uses the
resistances of the platform's RC settings (M1 70 ohm/um and M2 46 ohm/um at
the rail width, 81 ohm for a single-cut stack from M2 to M9 and 46 ohm from
M4 to M9, halved for two cuts).

=============================================== ========================= =========
Term                                            Basis                     Drop (mV)
=============================================== ========================= =========
Rail between two M9 straps of its net           1.5 uA/um over 8 um at    0.3
                                                28 ohm/um, i r L² / 8
Via stack from M9 to a rail                     12 uA through 40 ohm      0.5
Macro feed from the M9 straps                   2.4 mA through about 54   1.0
                                                stacks of 23 ohm
=============================================== ========================= =========

The worst points of the logic area and of the macros thus lie near 1 mV, far
inside 18.9 mV. These figures are estimates
until the IR check runs on the built grid.

14 Verification
===============

The testbench is written from the *Kildare-TLB interface* by an engineer other
than the RTL's author and keeps its own page table as the MMU. Its workload run
measures the throughput and latency of the interface's section 6, with a phase
on each port alone, and gives the activity for power. The miss queue, fill,
invalidation and L0 write rules are model-checked in Murphi before their RTL is
written, as *Protocol model checking* describes, and each counterexample is a
case in ``tests/cases``. The *Kildare-TLB design review* lists the faults found
in the plan and the run that covers each.

The mutant check leaves one survivor, in which the probe read flag of the
invalidation sequencer (``reads_left`` in ``u_issue``) loses its reset and
follows its functional logic during a reset. The scope register resets to page
scope and the probe phase to 0 at the first edge of a reset, so that logic
clears the flag at the second edge. The mutant differs at the ports only after
a reset that acts at exactly one edge while a page or context invalidation is
between its L0 clear and its last probe read. The first write of the walk then
goes to the set that the invalidation's VPN field names instead of set 0, and
set 0 keeps its words from before the reset. In functional mode the
synchronizer gives every reset at least two edges, and the interface
(section 7.12) requires every reset to be held for 4 cycles in either mode.
Under its rules the mutant therefore cannot be seen at the ports, and it is
left as a survivor. The scenario ``tester_reset.scn`` gives both resets with
``test_mode`` high during the probe read of a page invalidation, and it fails
when the flag has no reset at all. It keeps ``test_mode`` high for two lookups
after the walk and brings it low long after the release, so an earlier fall of
``test_mode`` is not exercised.

15 Late change
==============

The RTL was frozen at the state whose placement and global route are
recorded as run be-3. A later change to it needs a reason from a report, a
review or a failing test. One such change followed the routed run be-4,
whose sign-off timing report showed the L0 write's same-page compare, victim
choice and pointer clearing missing setup by 22 ps at SS in one cycle: the
L0 now registers the page match of the operation entering P3 (section 4.2),
with no change at the ports.

15.1 ECO level
--------------

After first sign-off, a parity error in any L1 way counts as a miss that
clears the way and refetches, instead of answering with fault code 4. The
change is made as an ECO on the frozen routed database, with outline, pins
and macro placement unchanged, the same limits and at most 1% more cell area.
The design level that carries it is ``kildare_tlb_eco``. Sections 1 to 14
describe the frozen level, ``kildare_tlb``, and this section states only what
differs at the ECO level. The frozen RTL is not edited, so that the frozen
database can still be rebuilt, and the ECO level's RTL is a patch applied to
a copy of it.

15.2 Parity error at P1 and P2
------------------------------

P1 checks parity as before. A way that a lookup reads with a parity error
also sets its invalidation match register, which otherwise only an
invalidation probe sets, so that P2 sees the ways to clear beside the ways
that hit.

At P2 a lookup that read a parity error in any of its ten ways is a miss,
whether or not another way hits. It writes no response and no L0 entry. At
P3 it merges, allocates or is marked for retry as any other miss does, and
the fill of its entry writes the translation again and wakes it (section
7.3). The valid bits that it records for the way choice of section 5.3 show
every way that it read with a parity error as invalid. A fill of that size
therefore takes the cleared way unless a lower way of the size is also
recorded invalid. The entry's own fill cannot enter P0 before the clear has
written, so it never meets the word that it replaces.

A request that has been refetched once for a parity error is the exception.
When the replay that the refetch's good fill wakes reads a parity error
again, in any way, it is answered with fault code 4 and makes no miss, since
the error is one that a refetch does not mend, such as a stuck bit. Every
request thus waits for at most one refetch for an error, with the L0 and the
L1 enabled or not. The mark is held in flops that the frozen design already
has, as the following table gives, and no flop is added.

================== =================================================================
Flop               Content at the ECO level
================== =================================================================
``park_force_l1``  Per port and warp, the refetch mark. Set at P3 by a miss of the
                   warp whose probe read a parity error (the miss's port and warp
                   with the sequencer's ``write_pending``). Cleared while a pass of
                   the warp is in L, unless that pass is a replay woken by a good
                   fill that carries the mark
``park_fault``     Wake kind: fault code 2 or 3, or value 1 for a replay woken by a
                   good fill (from ``wake_force_l1``). ``l_fault`` reads bit 1 alone
``f_force_l1``     The refetch mark of the replay in F, which L uses to keep it
Miss buffer L1 bit As at the frozen level, ``l1_enable`` or a replay woken by a good
                   fill, now read from ``park_fault`` value 1
``op.fill_write``  The refetch mark from P1 to P2, a flop that a lookup does not
                   otherwise use
================== =================================================================

P1 reads the mark of its lookup from ``park_force_l1`` of ``op_p1.port`` and
``op_p1.warp``, a 64-input mux that has the whole P1 cycle, and a lookup that
reads the L1 with the mark sets ``op_p2.fill_write``. The P2 select path
gains only the AND of the fault term. A replay woken by a good fill reads the
L1 whatever ``l1_enable`` says, as ``force_l1`` did, so the rule is the same
with ``l1_enable`` clear. The mark survives a replay that misses without an
error, since the request's next replay is again woken by a good fill. A retry
replay, the replay of a stale fill and a replay whose wake kind an
invalidation clears before F takes it clear the mark at L and take their next
error as a first one. A lookup that does not read the L1 (``l1_enable`` clear
and no good fill) reads no macro and checks no parity, as at the frozen
level.

In the same cycle P2 passes the match registers of every lookup that read
the L1 to the invalidation sequencer, on the input that takes an
invalidation probe's matches. They are zero except in the ways that showed
an error, and taking them with ``lookup_read`` leaves the parity OR of the
way select without new loads. In the next cycle the sequencer issues one
zero write to every such way, at the lookup's own set address for each page
size, and clears both the tag and the data word of a 4 KB way. The set
addresses come from the P3 register, which holds the lookup in that cycle.
This clear takes the P0 slot at the priority of an invalidation step.
``seq_idle`` is held low for that one cycle by its own next state, so no
fill, readback or lookup enters and the write data are zero, as in any
step. An invalidation can still be accepted in the clear's cycle, and
``STATUS.inv_busy`` stays low in it. The clear is not an invalidation, since
it has no drain, clears no L0 entry, marks no miss queue entry stale and
raises no ``mmu_inv_ready``. The L0 needs no clear because it never takes a
translation from a probe that read a parity error.

15.3 Ordering
-------------

For a lookup that enters P0 in cycle *c*, the macros are read at edge
*c* + 1, the lookup is at P2 in cycle *c* + 2 and at P3 in cycle *c* + 3, and
its clear enters P0 in cycle *c* + 3 and writes at edge *c* + 4. The
following table gives how the clear orders against the operations that can
meet it.

=============================== ==============================================================
Operation                       Outcome
=============================== ==============================================================
Fill of the same page, entered  The fill is written before the probe reads. It frees its own
P0 before cycle *c*             entry at its P3, ahead of the lookup's, so the lookup
                                allocates a new entry and its miss is requested again
Fill of the same page, entered  The fill is written before the clear and frees its entry after
P0 in *c* + 1 or *c* + 2        the lookup's P3, so the lookup merges into that entry and is
                                woken by the fill. If the fill took a way that the lookup read
                                with an error, the clear removes it again, and a woken request
                                that then misses sends a new miss request
Fill waiting in *c* + 3         It enters P0 one cycle later, after the clear
Replay woken by a good fill     Reads the words as the fill left them. If any word read has a
                                parity error, it is answered with code 4 when it carries the
                                refetch mark and is a miss otherwise. Its clear is issued as
                                for any other lookup
Merge                           The lookup's miss merges at P3 in pipeline order, as any miss
                                does, into an entry of the same ctx and VPN in any state
Invalidation                    An invalidation taken while the lookup is in P0 to P2, or in
                                the clear's cycle, drains the lookup and its clear before its
                                own steps, which lengthens the drain by up to three cycles. No
                                lookup reaches P2 during the steps, so no clear overlaps them
Later probe of the same set     A probe that enters P0 in *c* + 1 or *c* + 2 reads the words
already in the pipeline         before the clear. If it reads an error, it is a miss and issues
                                its own clear, which repeats the zero write. No probe enters in
                                *c* + 3, and a probe that enters later reads the cleared words
Errors in several ways          The one zero write clears every way that showed an error, of
                                each page size at its own set, and the lookup counts once
=============================== ==============================================================

Each clear is issued in the cycle after its own lookup's P2, and at most one
lookup is at P2 in a cycle, so clears never wait for each other. A clear is
written before any fill that enters P0 after the lookup's P3, including the
fill of the lookup's own miss.

15.4 Counters, injection and fault codes
----------------------------------------

At the ECO level fault code 4 is returned only to a replay that carries the
refetch mark and whose probe reads a parity error (section 15.2).
``PARITY_ERRORS`` counts, on the lookup's port, each lookup whose probe read
a parity error, once however many ways showed one. Such a lookup also counts
in ``MISSES`` unless it is answered with code 4, and in ``MERGES`` when it
merges. ``INJECT`` is unchanged. It inverts the parity bit of the next word
that a fill writes, and the next probe that reads that word counts the error
and clears the way. The lookup that reads it misses and refetches, also when
it is the replay woken by the injected fill and also with ``l1_enable``
clear, and the refetched fill writes good parity unless ``INJECT`` has been
armed again. An injection armed again before that fill makes the replay it
wakes answer code 4, which is how the testbench reaches the code. A clear
delays waiting probes and fills by one cycle, and an invalidation by the
drain given in section 15.3. The *Kildare-TLB interface* gives these
differences at the pins.

15.5 Logic and spare gates
--------------------------

The frozen design prepares for the change in three ways. P1 registers each
way's parity error beside its hit bit, so the change at P2 is a few gates.
The invalidation sequencer already clears single ways by one zero write, for
page invalidations, so it needs only one more source for its match input and
its set addresses. The macro channels hold spare gates, placed after global
placement: in each of the six channels a set of 19, four NAND2, four NOR2,
two each of INV, AND2, OR2, AO21 and OA21, and one XOR2, all RVT. Their
inputs are tied low by a tie cell of their own and their outputs are open.
No flop is spared, since a flop would join the clock tree.

The change needs 221 gates and no flop, as the following table counts. The
refetch mark is held in the ``park_force_l1`` flops of the ports and taken
from P1 to P2 in the ``op.fill_write`` flop (section 15.2), and every other
state is held in existing flops. The response valid, the fault code and the
P3 miss decode take the fault term in place of the parity term, which is a
change of wiring only. The frozen logic that loaded ``park_force_l1`` from
the wake is left without a load and removed, which gives back most of the
area of the refetch mark's decode.

============== ====================================================================== =====
Place          Logic                                                                  Gates
============== ====================================================================== =====
P1, ten ways   Parity error ORed into the invalidation match register                 10
P1             Refetch mark of ``op_p1``'s port and warp (6 INV, 4 OR2, 16 OR4,       70
               24 OA22, 16 OA221, 2 NAND4, OR2), into ``op_p2.fill_write`` with
               ``lookup_read``'s input (AO21)
P2             Match valid on every lookup that read the L1 (OR2), code 4 on a        12
               replay's parity error (AND2), and ways read with an error recorded
               as invalid (10 AND2)
Ports          Wake kind 1 for a good fill in bit 0 of ``park_fault`` (INV, AND2,     9
               AO22), ``f_fault[0]`` read only with ``f_fault[1]`` (2 OR2), and
               wake kind 1 into the miss buffer's L1 bit (2 INV, 2 NAND2)
Refetch mark   P3 miss decode with ``write_pending``, inverted (6 INV, 8 OR5, 8 OR3), 90
               the keep term of each port (INV, NAND3), and one OAI222 at the
               input of each ``park_force_l1``
Sequencer      Large-way matches kept at capture outside probes (OR2), the clear's    8
               cycle from idle (NOR2, AO21), ``seq_idle`` held low in it (INV,
               AND2), the clear and probe slot decodes (2 AND2), and
               ``inv_busy`` from the other four states (OR4)
P0 addresses   P3 VPN term joined to the reset walk's term of each of the             22
               8 + 7 + 7 set address bits (AO21)
Total                                                                                 221
============== ====================================================================== =====

By type the change takes 64 OAI222, 24 AO21, 24 OA22, 19 OR2, 18 INV,
17 OR4, 16 OA221, 15 AND2, 8 OR5, 8 OR3, 2 NAND2, 2 NAND3, 2 NAND4 and one
each of NOR2 and AO22, about 27 um2 before the frozen gates that it leaves
without a load are removed, against the 73 um2 that 1% of the cell area of
section 13.1 allows.

In run be-4 the registers that these gates join do not lie in the ways' own
channels. The P1 result registers of all ten ways and the P2 and P3
registers lie between x = 152 and 183 um and y = 35 and 102 um: the ten
``inv_match`` registers at x = 161 to 167 um and y = 90 to 99 um, the
``parity_error`` and ``entry_valid`` registers at y = 62 to 87 um,
``mq_miss_valid_bits`` at x = 178 to 183 um, the sequencer's state flops at
x = 174 to 176 um and y = 52 to 58 um, ``probe_write`` and ``match_q`` at
y = 100 to 102 um, and the P3 VPN register (``l0_write_vpn``) at x = 173 to
180 um and y = 35 to 50 um. Every new gate must stand in that area beside
the register or net that it joins. Only the spare sets at x = 162 um and
x = 196 um are near it, and together they hold 4 OR2, 4 AND2 and 4 AO21,
besides NAND2 and NOR2 that can form the rest. Gates that those two sets
cannot supply are placed as new cells beside P1 and P2, within the 1% of
cell area. The spares of the four western channels, 31 um or more west of
that area, are not used.

The setup slack of each changed path at SS in ``func`` is given in the
following table, from path queries on the sign-off database and SS
parasitics of run be-4. The same queries give the sign-off report's own
figures for the paths that it lists (14.6 ps, 25.2 ps and -15.8 ps). One RVT
gate with its wire adds about 30 to 60 ps at SS.

================================================ ====================================== ============
Path                                             Change                                 Slack, ps
================================================ ====================================== ============
Macro read to each way's ``inv_match``           OR2 after the parity check             144.6
(P1, 4 KB way 0 the least of the ten)
Parity term to the response clock gate enable,   AND2 (fault term)                      204.9, 129.6,
fault code bit 2, response valid and                                                    288.5, 521.9
``miss_p3``
Way registers to the P3 valid bits               AND2 per way                           696.7
Way registers to the capture clock gate enable   OR2 (``lookup_read``)                  583.1
Scope select through the capture mask to         OR2                                    227.4
``write_pending``
``mmu_inv_valid`` to ``seq_idle``                INV and AND2 at the end                171.6
``seq_idle`` to ``accept``                       NOR2 and AO21 on the ``seq_idle``      407.4
                                                 input only
``mmu_inv_valid`` to the request clock gate      None                                   33.8
``seq_idle`` to write data and grants            None, ``seq_idle`` stays a flop output 14.6
``seq_idle`` to the ``STATUS`` read data         None, ``inv_busy`` no longer uses it   51.6
Probe slot to the set addresses                  AND2 (probes only)                     175.8
Reset walk term to the set addresses             AO21 per bit (the clear's term)        152.1
Scope select to the 64 KB set addresses          None                                   25.2
P3 VPN bits 0 to 15 to the L0 compare            None                                   -22.0 to 35.9
Parity OR to the way select and P3               None                                   -15.8
================================================ ====================================== ============

Three rules keep it so on the routed database. The clear's term enters each
set address bit on the reset walk's branch, before the gate at which the
scope select joins, never on the shared path after it. The P3 VPN taps come
from branches of those nets that do not feed the L0 compare, or from a
buffer of their own at the flop, since the L0 paths from these flops already
fail by up to 22.0 ps. The fault term hangs on the net that drives the
response's parity term, never on the OR that feeds the way select. The
least slack on a path that gains a gate is then 129.6 ps, and no changed
path is left below about 70 ps.

The logic of the refetch mark is not in that table and has no timing figure
yet. Its gates that join timed frozen paths are the OR2 on ``f_fault[0]``,
which feeds the L stage's fault term, and the OAI222 of each
``park_force_l1``, which loads the enable net of its warp's park clock gate.
Its P1 mux is a new path from the ``op_p1`` warp and port flops and the
ports' ``park_force_l1`` flops to ``op_p2.fill_write``, which crosses from
the south edge to P2 within one cycle.

15.6 Verification of the ECO level
-----------------------------------

The ECO level's bench is the frozen bench with eco/bench.patch applied. Its
parity run injects an error into each of the ten ways, as the parity bit
through ``INJECT`` and as a PPN or tag bit through a bench-only backdoor in
the macro models, from both ports, and sweeps an error against a fill of the
same page, against page, context and all invalidations, and against a merge.
Two weaknesses stay listed. The bench cannot see whether a fill's entry was
stale, so it accepts fault code 4 after any good fill of the request's page.
The mutant that holds ``idle_clear`` with ``!seq_drain`` at 1 survives
signoff's mutants check. It differs from the RTL only when a parity clear
falls in a drain: the request is then taken a second time. The lookup that
raised the clear is in P3 in that cycle, so the drain goes on as before, and
the MMU still holds the same request, so the request registers load the
values they hold. ``eco/proof/run.sh`` proves this with SymbiYosys: two copies
of the issue and select units, the RTL and the mutant, run from one reset
state on the same free inputs, and every output of the two issue units stays
equal (k-induction, with the invariants listed in the proof's top). The one
rule on the inputs is valid/ready on the invalidation request: once
``mmu_inv_valid`` is high without ``mmu_inv_ready``, valid, scope, ctx and
VPN hold in the next cycle. Without that rule the induction fails, and the
same proof fails with a counterexample on a mutant that takes requests in
the sweep. No bench that keeps the rule can kill the mutant.
