=====================
Kildare-TLB interface
=====================

1 Design
========

Kildare-TLB translates 48-bit virtual addresses into 40-bit physical addresses
for one GPU shader core. It has two lookup ports, ``lsu`` for the load-store
path and ``tex`` for the texture path. Each port takes one request per cycle
and returns one response per cycle, with the physical address and a fault
code. Translations missing from the block are requested from the shared MMU,
which answers with fills and also sends invalidations. A register port on its
own clock carries enables, status, counters and entry readback.

This document states everything that is seen at the pins. The internal design
is described in the *Kildare-TLB specification*.

The block exists at two levels. The frozen level, ``kildare_tlb``, answers an
L1 parity error with a fault. The ECO level, ``kildare_tlb_eco``, treats it as
a miss that clears the word and refetches the translation. Text that applies
to the ECO level alone says so, in sections 4.1, 4.3, 5.2, 5.3, 5.5, 5.6, 6.3,
6.4, 7.3, 7.10 and 7.11. Everything else applies to both.

Cycle *n* is the clock period that begins at rising edge *n* of ``clk``. A
transfer on a valid/ready pair completes in cycle *n* when both are high in
cycle *n*, and the block samples it at edge *n* + 1. A latency of *N* cycles
means that the response is valid in cycle *n* + *N* for a request transferred
in cycle *n*.

2 Ports
=======

All ports except the register port and the resets are synchronous to ``clk``.
Every output is driven by a register. The control outputs (each ``valid`` and
``ready`` output, and ``cfg_ack``) are also forced low while the reset of
their clock domain is asserted, so they are never unknown after reset. The
data outputs are defined only while their ``valid`` is high, and
``cfg_rdata`` while ``cfg_ack`` is high.

2.1 Clocks, resets and test
---------------------------

The clock, reset and test pins are listed in the following table.

=============== ===== ===== ========= ==========================================
Name            Dir   Width Clock     Meaning
=============== ===== ===== ========= ==========================================
``clk``         in    1               Core clock, 937.5 MHz
``rst_n``       in    1     async     Core reset, active low, asserted
                                      asynchronously
``cfg_clk``     in    1               Register port clock, 250 MHz,
                                      asynchronous to ``clk``
``cfg_rst_n``   in    1     async     Register port reset, active low, asserted
                                      asynchronously
``scan_enable`` in    1     shift     High while the scan chains shift. Low in
                                      functional mode
``scan_in``     in    8     shift     Scan chain inputs, one per chain
``scan_out``    out   8     shift     Scan chain outputs. Low in the RTL, driven
                                      by the chains once they are stitched
``test_mode``   in    1     static    High in scan test. It bypasses the reset
                                      and crossing synchronizers, so after a
                                      core reset the ready outputs are first
                                      high in cycle 257 (section 6.4), and the
                                      register port must not be used. Low in
                                      functional mode
=============== ===== ===== ========= ==========================================

2.2 Lookup ports
----------------

The two lookup ports have the same pins, named with the prefix ``lsu_`` or
``tex_``, as the following table shows.

================= ===== ===== ======= ==========================================
Name              Dir   Width Clock   Meaning
================= ===== ===== ======= ==========================================
``*_req_valid``   in    1     ``clk`` A request is presented
``*_req_ready``   out   1     ``clk`` The block can take a request
``*_req_va``      in    48    ``clk`` Virtual address
``*_req_warp``    in    5     ``clk`` Warp that issues the request
``*_req_ctx``     in    4     ``clk`` Context (address space) of the request
``*_rsp_valid``   out   1     ``clk`` A response is given in this cycle
``*_rsp_pa``      out   40    ``clk`` Physical address, 0 on a fault
``*_rsp_fault``   out   3     ``clk`` Fault code (section 4.3)
``*_rsp_warp``    out   5     ``clk`` Warp of the request answered
================= ===== ===== ======= ==========================================

2.3 MMU ports
-------------

The miss request, fill and invalidation pins are listed in the following
table. All are synchronous to ``clk``.

==================== ===== ===== ===============================================
Name                 Dir   Width Meaning
==================== ===== ===== ===============================================
``mmu_req_valid``    out   1     A miss request is presented
``mmu_req_ready``    in    1     The MMU takes the request
``mmu_req_vpn``      out   36    Requested 4 KB virtual page number, VA[47:12]
``mmu_req_ctx``      out   4     Context of the request
``mmu_req_port``     out   2     Ports with waiting requests, bit 0 ``lsu``,
                                 bit 1 ``tex``
``mmu_fill_valid``   in    1     A fill is presented
``mmu_fill_ready``   out   1     The block takes the fill
``mmu_fill_vpn``     in    36    VPN of the request that the fill answers
``mmu_fill_ctx``     in    4     Context of the request that the fill answers
``mmu_fill_ppn``     in    28    Physical page, PA[39:12]. Bits below the page
                                 size are ignored
``mmu_fill_size``    in    2     Page size, 0 for 4 KB, 1 for 64 KB, 2 for 2 MB.
                                 Size 3 with status 0 is taken as an MMU error
``mmu_fill_perm``    in    3     Permissions, bit 0 read, bit 1 write, bit 2
                                 execute
``mmu_fill_status``  in    2     0 ok, 1 not mapped, 2 MMU error. Status 3 is
                                 taken as an MMU error
``mmu_inv_valid``    in    1     An invalidation is presented
``mmu_inv_ready``    out   1     High for one cycle when the invalidation is
                                 complete
``mmu_inv_scope``    in    2     0 page, 1 context, 2 all. Scope 3 is taken as
                                 all
``mmu_inv_ctx``      in    4     Context, for page and context scope
``mmu_inv_vpn``      in    36    4 KB VPN, for page scope
==================== ===== ===== ===============================================

2.4 Register port
-----------------

The register port pins are synchronous to ``cfg_clk``, as the following table
shows.

============== ===== ===== ========================================================
Name           Dir   Width Meaning
============== ===== ===== ========================================================
``cfg_req``    in    1     Access request, four-phase
``cfg_ack``    out   1     Access acknowledge, four-phase
``cfg_write``  in    1     1 for a write, 0 for a read
``cfg_addr``   in    8     Word address
``cfg_wdata``  in    32    Write data
``cfg_rdata``  out   32    Read data, valid while ``cfg_ack`` is high after a
                           read
============== ===== ===== ========================================================

3 Handshakes
============

3.1 Requests and fills
----------------------

Lookup requests and fills use valid/ready. A transfer happens in each cycle in
which both are high. The ready outputs are registers and do not depend on the
valid input of the same cycle. The block does not require valid to stay
high until the transfer, and a requester may change or withdraw a request that
has not been taken.

Each lookup port has a two-entry input buffer. Its ready is high in a cycle
when at most one entry is occupied. A port therefore keeps taking one request
per cycle while its pipeline moves, and ready falls only after the pipeline
has been held for two cycles.

The fill input holds one fill, and ``mmu_fill_ready`` is low while it is
occupied. A fill leaves the input when it enters the L1 pipeline. Fills are
therefore taken at most every second cycle.

3.2 Responses
-------------

Responses have no ready, and the requester must take a response in any cycle
in which ``*_rsp_valid`` is high. Each such cycle answers exactly one request.
The fields of a response are valid only in its cycle.

3.3 Miss requests
-----------------

``mmu_req_valid`` and its fields stay unchanged from the cycle in which they
are presented until the cycle in which ``mmu_req_ready`` is high, which ends
the transfer. The next request can be presented in the following cycle, which
lets the MMU take one request per cycle. A core reset is the only exception, as
``mmu_req_valid`` falls at once when ``rst_n`` is asserted.

``mmu_req_port`` gives the ports that had requests waiting on the miss when it
was presented. It is for information, since the block itself wakes all
waiting requests when the fill returns.

3.4 Invalidations
-----------------

The MMU raises ``mmu_inv_valid`` with its fields and holds them until the
cycle in which ``mmu_inv_ready`` is high. ``mmu_inv_ready`` is high for exactly
one cycle, when the invalidation is complete, and that cycle is the transfer.
In the next cycle the MMU may present the next invalidation or drop
``mmu_inv_valid``. The block takes the invalidation at the first edge at which
it samples ``mmu_inv_valid`` high.

What the invalidation removes is given by its scope, as the following table
shows.

======= ======================================================================
Scope   Translations removed
======= ======================================================================
page    Every translation of context ``mmu_inv_ctx``, of any page size, whose
        page holds ``mmu_inv_vpn``
context Every translation of context ``mmu_inv_ctx``
all     Every translation
======= ======================================================================

By the cycle in which ``mmu_inv_ready`` is high the block holds none of these
translations, and no response after that cycle uses one of them. Any
translation that it caches afterwards comes from a fill that answers a miss
request presented after that cycle.

3.5 Register port
-----------------

An access follows four phases:

1. The requester drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
   raises ``cfg_req``, in the same cycle or later. It holds all four until it
   sees ``cfg_ack`` high.
2. The block performs the access and raises ``cfg_ack``. After a read,
   ``cfg_rdata`` holds the value while ``cfg_ack`` is high. After a write,
   ``cfg_rdata`` is not specified.
3. The requester drops ``cfg_req``.
4. The block drops ``cfg_ack`` once the fall of ``cfg_req`` has reached the
   core. The requester may start the next access once it sees ``cfg_ack``
   low.

While the core is out of reset, ``cfg_ack`` rises at most 8 ``cfg_clk`` cycles
after the edge at which ``cfg_req`` is first sampled high, and falls at most 8
cycles after the edge at which it is first sampled low. All register
accesses complete in that time, including a write to ``L1_SELECT``, whose
readback continues in the background (section 5.5). An access that has not
been acknowledged when the core reset is asserted stays pending, with
``cfg_ack`` low, and is performed after the reset (section 7.12).

4 Translations
==============

4.1 Page sizes and addresses
----------------------------

The virtual page number (VPN) of a request is VA[47:12]. The block holds pages
of three sizes, and the following table shows how each is matched and how the
physical address is formed from the page's ``ppn``.

======= ================== ===================================
Size    VPN bits compared  Physical address ``*_rsp_pa[39:0]``
======= ================== ===================================
4 KB    VPN[35:0]          {ppn[27:0], VA[11:0]}
64 KB   VPN[35:4]          {ppn[27:4], VA[15:0]}
2 MB    VPN[35:9]          {ppn[27:9], VA[20:0]}
======= ================== ===================================

A translation applies to a request when its context equals the request's and
its VPN equals the request's VPN in the compared bits. The block never holds
two translations for one page, except at the ECO level, where a page can be
held in two L1 ways after a parity error (section 7.10). Both copies are fills
from the MMU, and a page invalidation removes both. After software changes a
mapping without an invalidation, two translations of different sizes, or at
the ECO level two copies of one page, may cover one address, and the block
then answers with either of them.

4.2 Permissions
---------------

A fill's permissions are held with its translation and decide the fault code
of each response that uses it. The execute bit is held and can be read back,
but no response depends on it.

4.3 Fault codes
---------------

The fault codes are listed in the following table. On codes 2, 3 and 4
``*_rsp_pa`` is 0. On codes 0, 1 and 5 it is the translated address.

==== ========================================================================
Code Meaning
==== ========================================================================
0    Translated, read and write allowed (perm bits 0 and 1 set)
1    Translated, read only (perm bit 0 set, bit 1 clear). The load-store unit
     faults a store
2    Not mapped (fill status 1)
3    MMU error (fill status 2 or 3, or fill size 3 with status 0)
4    L1 parity error (section 7.10). At the ECO level only to a request
     refetched once for a parity error whose replay reads one again
5    Translated, no read permission (perm bit 0 clear)
6, 7 Never produced
==== ========================================================================

A fault from a fill (codes 2 and 3) is returned to the requests that waited on
that miss and is not cached. A later request for the page misses again and
sends a new miss request.

5 Registers
===========

5.1 Map
-------

The register port addresses 32-bit words. The registers are listed in the
following table. All registers live in the ``clk`` domain and are reset by
the core reset only. Bits not named in sections 5.2 to 5.6 read 0 and ignore
writes.
Writes to read-only registers and to unlisted addresses are ignored, and
unlisted addresses read 0.

=========== ============== ====== ============ =============================================
Address     Name           Access Reset value  Contents
=========== ============== ====== ============ =============================================
0x00        ``ID``         RO     0x4B544C42   Block identifier ("KTLB")
0x01        ``CTRL``       RW     0x0000000F   Enables
0x02        ``STATUS``     RO     0x00000000   Reset walk, invalidation and miss queue state
0x03        ``INJECT``     RW     0x00000000   Parity error injection
0x04        ``L0_SELECT``  RW     0x00000000   L0 entry to read back
0x05        ``L0_DATA0``   RO     0x00000000   Selected L0 entry, word 0
0x06        ``L0_DATA1``   RO     0x00000000   Selected L0 entry, word 1
0x07        ``L0_DATA2``   RO     0x00000000   Selected L0 entry, word 2
0x08        ``L1_SELECT``  RW     0x00000000   L1 word to read back. A write starts the
                                               readback
0x09        ``L1_STATUS``  RO     0x00000000   Readback state
0x0A        ``L1_DATA0``   RO     0x00000000   L1 word, bits 31..0
0x0B        ``L1_DATA1``   RO     0x00000000   L1 word, bits 63..32
0x10..0x18  ``LSU_*``      RW     0x00000000   Counters of the ``lsu`` port (section 5.6)
0x20..0x28  ``TEX_*``      RW     0x00000000   Counters of the ``tex`` port, same order
=========== ============== ====== ============ =============================================

A write takes effect at one ``clk`` edge before ``cfg_ack`` rises, and a read
returns the value held at one ``clk`` edge before ``cfg_ack`` rises.

5.2 Control
-----------

The fields of ``CTRL`` are given in the following table.

=== ================= ========================================================
Bit Field             Effect when clear
=== ================= ========================================================
0   ``l0_enable``     The L0 is neither searched nor written, and the
                      last-page registers are not used
1   ``filter_enable`` The last-page registers are neither used nor updated
2   ``l1_enable``     A lookup treats the L1 as missing, unless it is a replay
                      woken by a good fill (section 7.11). Fills still write
                      the L1
3   ``count_enable``  The counters hold their values
=== ================= ========================================================

Invalidations clear the L0, the last-page registers and the L1 whatever the
enables say, so that no enable change can expose a removed translation.

5.3 Status and injection
------------------------

The fields of ``STATUS`` and ``INJECT`` are given in the following table.

============ ====== ================ ================================================
Register     Bits   Field            Meaning
============ ====== ================ ================================================
``STATUS``   0      ``walk_done``    The L1 clearing walk after core reset has ended
``STATUS``   1      ``inv_busy``     An invalidation has been taken and is not yet
                                     complete
``STATUS``   12..8  ``mq_count``     Valid miss queue entries, 0 to 16
``INJECT``   0      ``parity_next``  Write 1 to invert the parity bit of the next
                                     word that a fill writes into the L1, or 0 to
                                     cancel. Reads 1 until that write has happened
============ ====== ================ ================================================

When a 4 KB fill is injected, the parity bit of its tag word is inverted. For
64 KB and 2 MB fills the parity bit of the one word is inverted. Fills that
write nothing (section 7.5) leave the injection armed. At the ECO level the
injected word is cleared by the first lookup that reads it, and that lookup's
translation is fetched again (section 7.10). This holds also for the replay
woken by the injected fill.

5.4 L0 readback
---------------

``L0_SELECT`` bits 4..0 select an L0 entry, and the three data registers show
it as the following table gives. Bits of ``vpn`` and ``ppn`` below the page
size read 0. An invalid entry, and an index at or above ``L0_ENTRIES``, read 0
in all three. Each
read returns the entry as it is at that moment. The three words of an entry
that is rewritten between the reads can mix two translations.

============ ====== ========== ===================================================
Register     Bits   Field      Meaning
============ ====== ========== ===================================================
``L0_DATA0`` 27..0  ``ppn``    Physical page
``L0_DATA0`` 30..28 ``perm``   Permissions
``L0_DATA0`` 31     ``valid``  Entry holds a translation
``L0_DATA1`` 31..0  ``vpn``    VPN bits 31..0
``L0_DATA2`` 3..0   ``vpn``    VPN bits 35..32
``L0_DATA2`` 7..4   ``ctx``    Context
``L0_DATA2`` 9..8   ``size``   Page size, coded as ``mmu_fill_size``
``L0_DATA2`` 10     ``nru``    Not-recently-used bit (set means recently used)
============ ====== ========== ===================================================

``L0_ENTRIES`` is a parameter of the design between 12 and 20. Its value is
given in the *Kildare-TLB specification*, section 1.

5.5 L1 readback
---------------

A write to ``L1_SELECT`` clears ``L1_STATUS`` bit 0 and starts a readback of
one stored word. The readback is an operation in the L1 pipeline. When it has
read the word, it places it in ``L1_DATA0`` and ``L1_DATA1`` and sets
``L1_STATUS`` bit 0. While bit 0 is clear, ``L1_DATA0`` and ``L1_DATA1``
read 0. A new write to ``L1_SELECT`` before that cancels the earlier
readback. The fields of ``L1_SELECT`` are given in the following
table.

====== ========= ===========================================================
Bits   Field     Meaning
====== ========= ===========================================================
7..0   ``set``   Set address. Bit 7 is ignored for the 128-set macros
11..8  ``macro`` 0 to 3 the 4 KB tag words of ways 0 to 3, 4 to 7 the 4 KB
                 data words of ways 0 to 3, 8 to 11 the 64 KB ways 0 to 3,
                 12 and 13 the 2 MB ways 0 and 1. Macros 14 and 15 read 0
====== ========= ===========================================================

The word is returned as stored, parity bit included, with unused upper bits 0.
Its layout is given in the *Kildare-TLB specification*, section 5.2. A readback
waits while the reset walk runs and while fills and invalidation steps
take the L1 pipeline, and otherwise completes within 6 cycles of the write.
At the ECO level it also waits for parity clears (section 7.10), which can
come from up to three lookups already in the pipeline.

5.6 Counters
------------

Each port has nine 32-bit event counters, listed in the following table. They
count only while ``count_enable`` is set, and they wrap. A write of any value
clears the counter written. An event in the same cycle as the clearing write is
lost.

====== ====== ==================== ===========================================================
LSU    TEX    Counter              Event counted, for this port
====== ====== ==================== ===========================================================
0x10   0x20   ``LOOKUPS``          A request transferred on the port. Replays are not counted
0x11   0x21   ``FILTER_HITS``      A lookup answered through its warp's last-page register
0x12   0x22   ``L0_HITS``          A lookup answered from the L0, through the last-page
                                   register or by search
0x13   0x23   ``L1_HITS``          A lookup answered from the L1
0x14   0x24   ``MISSES``           A lookup that missed the L1, whether it then merged,
                                   allocated or was marked for retry. At the ECO level
                                   this includes a lookup that read a parity error,
                                   unless it was answered with fault code 4
0x15   0x25   ``MERGES``           A miss added to an existing miss queue entry
0x16   0x26   ``FILLS``            A good fill that woke at least one request of this port
0x17   0x27   ``INVALIDATIONS``    A completed invalidation, counted by both ports
0x18   0x28   ``PARITY_ERRORS``    A lookup answered with fault code 4. At the ECO level,
                                   a lookup whose L1 probe read a parity error in any
                                   way, counted once, whether it missed or was answered
                                   with code 4
====== ====== ==================== ===========================================================

A lookup is one pass through the port pipeline. A replay that hits the L0 or
the L1 is counted as a hit. Responses with fault codes 2 and 3 are not counted.

6 Latency and throughput
========================

6.1 Uncontended latency
-----------------------

The following table gives the latency of each kind of response, counted from
the transfer of the request to the cycle of the response, with nothing else in
progress.

========================================================== =======
Case                                                       Cycles
========================================================== =======
L0 hit                                                     3
L1 hit                                                     6
L1 hit that loses one arbitration to the other port        7
========================================================== =======

A request that misses the L1 is presented on ``mmu_req`` at most 9 cycles after
its transfer when no other miss waits to be sent and no request is retried
(section 7.8). A request woken by a good
fill answers 7 cycles after the transfer of the fill when the L0 is enabled and
nothing contends, and 10 cycles after it when the L0 is disabled.

6.2 Throughput
--------------

Each port gives at most one response per cycle. The L1 takes one probe per
cycle. The sustained rates are given in the following table.

=============================================== ==================================
Traffic                                         Sustained rate
=============================================== ==================================
Both ports, all requests L0 hits                2 translations per cycle
One port, all requests L0 misses and L1 hits    1 L1 probe per cycle
Both ports, all requests L0 misses and L1 hits  1 L1 probe per cycle, shared
                                                equally between the ports
=============================================== ==================================

6.3 Latency under contention
----------------------------

Contention comes from three sources. Responses of one port share its response
register, and an L0 hit waits one cycle when an L1 result is due in that
register. L1 probes of the two ports share the L1 pipeline, which they take in
turn. Fills, invalidations, readbacks and the reset walk go ahead of probes.

For a request transferred in cycle *n* and answered in cycle *m*, let *H* be
the number of cycles in the interval from *n* to *m* in which the L1 pipeline
takes no probe because a fill, a readback or the reset walk takes it, or
because an invalidation is in progress. At the ECO level this includes each
cycle that a parity clear takes (section 7.10). A clear follows only a probe
that read a word with a parity error, so such cycles occur only while the L1
holds that word, from its write or corruption until it is cleared or
overwritten, and for two cycles after. Let *R* be the number of
replays, of either port, that enter a port pipeline in that interval. Then the latency
*m* - *n* is bounded as the following table shows.

============== ==================
Response       Latency at most
============== ==================
L0 hit         8 + *H* + 2 *R*
L1 hit         12 + *H* + 2 *R*
============== ==================

The L1 figure is reached with no fills, replays or invalidations when both
ports stream L1 hits. A request then has at most four of its own port's
lookups ahead of it (one in the input buffer, one in the L stage, two in the
miss buffer), and its port wins every second probe, so it is probed 9 cycles
after its transfer and answered 3 cycles later. The L0 figure is reached when
an L0 hit waits behind those lookups and one response slot. Each cycle counted
in *H* delays each waiting probe by one cycle. A replay takes a slot in its
port pipeline and, when it misses the L0, a probe turn, and it delays a
waiting request by at most two cycles.

6.4 Invalidation, reset and register timing
-------------------------------------------

The time that an invalidation takes, from the first cycle in which
``mmu_inv_valid`` is high to the cycle in which ``mmu_inv_ready`` is high, is
given in the following table. While the reset walk runs, the invalidation
waits for it to end.

======== ============== ==============
Scope    Cycles, at     Cycles, at
         most, frozen   most, ECO
         level          level
======== ============== ==============
page     10             13
context  520            523
all      264            267
======== ============== ==============

At the ECO level a lookup that is still in the L1 pipeline when the
invalidation is taken can read a parity error, and its clear lengthens the
wait for the pipeline to empty by up to three cycles.

After ``rst_n`` is released, the block clears its L1 in a walk over the sets,
and ``*_req_ready`` and ``mmu_fill_ready`` rise at most 264 cycles after the
release. Counting the first rising edge of ``clk`` after the release as edge 1,
these three outputs are first high in cycle 259 exactly, which is two edges of
the reset synchronizer, 256 edges of the walk and one of the ready registers.
``STATUS.walk_done`` shows the end of the walk. Register accesses are
served during the walk.

7 Ordering and collisions
=========================

This section states what happens wherever requests can meet on one address or
resource. Where it says that an order is free, the testbench must accept
either outcome.

7.1 Responses
-------------

Because a warp has at most one request in flight on each port (section 8),
the responses of one warp on one port come in request order. Responses of
different warps, on one port or on both, come in any order. An L0 hit can
overtake an earlier request of another warp that missed.

7.2 Both ports on one page
--------------------------

The two ports are independent and can both hit the same L0 entry in one
cycle. When both miss on one VPN, their L1 probes are taken one after the
other. If the page is in the L1, both hit. If it is not, the first miss
allocates a miss queue entry and the second merges into it. One miss request
is sent, and its fill wakes both. Misses on two VPNs of one larger page take
an entry each (section 7.5). The two responses come in any order.

7.3 A lookup and a fill of the same page
----------------------------------------

Fills and L1 probes pass through one L1 pipeline in a single order. A probe
that enters after the fill's write sees the new translation and hits. A probe
that enters before it misses, joins a miss queue entry for its own VPN before
the fill completes (section 7.4), and is woken by the fill, after which it
looks up again and hits. A lookup that reads the L0 in the cycle in which the
fill writes it sees the L0 as it was before the write and continues to the L1,
where it hits. At the ECO level a fill written in the two cycles before a
parity clear of its way is removed by that clear, and a probe after the clear
misses (section 7.10).

7.4 A merge and the fill in flight
----------------------------------

Misses are merged at the last L1 stage (P3), which each fill also passes, one
operation per cycle in pipeline order. A miss therefore sees the miss queue as
all earlier fills left it. A miss whose probe came before the fill merges into
the entry before the fill frees it and is woken by the fill. A miss whose probe
came after the fill finds the entry freed (or marked stale) and allocates a new
entry (or merges into the stale one), and is answered by that entry's fill. No
miss is left waiting on an entry that has already been freed.

7.5 Fills and their miss queue entries
--------------------------------------

The miss queue holds at most one entry for each (context, VPN), and every
entry that has been sent waits for its own fill, the one whose ``vpn`` and
``ctx`` equal the entry's. The outcome of a fill depends on that entry as the
following table shows.

==================================== ========================================================
Fill and its own entry               Outcome
==================================== ========================================================
Status ok, entry not stale           Written into the L1 and the L0. The entry's waiting
                                     requests are woken and look up again. Any other entry
                                     of that context whose VPN lies in the filled page has
                                     its requests woken too, and is freed if it was not yet
                                     sent, or becomes stale with no waiters if it was sent
Fault status or size 3, entry not    Written nowhere. The entry's waiting requests are
stale                                answered with fault code 2 or 3. Other entries are not
                                     touched
Entry stale, any status              Written nowhere. The entry's waiting requests look up
                                     again
No sent entry matches                Taken and written nowhere
==================================== ========================================================

A good fill is one of the first row: status ok, size not 3, own entry not
stale.

An entry that is presented on ``mmu_req`` counts as sent, and a fill does not
withdraw a presented request. A miss that matches no entry and does not get a
free entry is marked for retry. Which miss gets a free entry, and when a
request marked for retry is woken, is given in section 7.8.

7.6 A fill and an invalidation
------------------------------

An invalidation waits for the L1 operations already in the pipeline to finish
and lets no fill and no probe enter until it is complete. A fill that entered
before the invalidation was taken is written and then removed by it. All
miss queue entries in the invalidation's scope are marked stale, whether or
not they have been sent, together with a fill taken and held at the fill
input. For page scope an entry is in scope when its context matches and its VPN equals
``mmu_inv_vpn`` in bits 35..9, the bits of the largest page. A stale entry is
still sent if it was not, and its fill is written nowhere. The block keeps
taking one fill during the invalidation and holds it until the invalidation is
complete. A request that was woken with a fault code before
the step that marks entries stale, and has not been answered by then, looks up
again instead, so that no fault read before the invalidation is answered after
it completes.

7.7 L0 replacement
------------------

The L0 takes at most one write per cycle, from an L1 hit or a fill. A write for
a page that the L0 already holds overwrites that entry. Otherwise it takes the
lowest-numbered invalid entry, or else the lowest-numbered entry that has not
been used recently. In the cycle of the write, each last-page register that
names the written entry is cleared, on both ports, including the one loaded
for a lookup in flight and an update landing at the same edge. A lookup that
reads the entry in that cycle gets the translation that it held before the
write, which is allowed because that translation was valid when read. No later
lookup reaches the written entry through an old pointer.

7.8 A replay and a new request
------------------------------

A request that missed is parked and later replayed in its own port pipeline.
A replay enters the pipeline ahead of new requests waiting in the input buffer.
Woken warps of a port enter one per cycle, in rotating order. The next to
enter is the lowest-numbered woken warp above the warp whose replay that port
took last, or else the lowest-numbered woken warp. A replay and a new request
of different warps are answered in any order.

A request is retried from the cycle in which it is first marked for retry
until it joins a miss queue entry or is answered. The turn holder of a port
is its retried warp that comes first in rotating order, counted from the warp
whose retried request last took an entry on that port. Free entries are
given out by the following rules.

- A miss whose (ctx, VPN) has an entry merges into it, whatever else holds.
- While neither port holds a retried request, a miss takes the lowest free
  entry, and is marked for retry if none is free.
- While either port holds a retried request, a free entry goes only to the
  request of a turn holder. While both ports hold retried requests, the two
  ports take the entries that go to retried requests in turn. Any other miss
  is marked for retry.
- A warp marked for retry is woken as a plain replay when it is its port's
  turn holder and an entry is free. Other retried warps stay parked.

A retried request therefore takes an entry, merges or is answered after at
most 63 entries have gone to other requests since it was first marked for
retry. Of these, at most 31 go to the other warps of its own port, and at
most one goes to the other port before each of those and before its own.
Entries are presented on ``mmu_req`` oldest first, and at most 16 entries
are held when the request is first marked, so at most 79 miss requests of
other entries are presented after its first retry mark and before its own.
The bound does not depend on how long other warps keep missing, only on the
MMU answering its miss requests. It counts within one retried period. A
request whose entry's fill is written nowhere (a stale entry, section 7.6)
or, at the ECO level, is removed by a parity clear before its replay reads
it, looks up again and can be marked for retry again, which starts a new
period. After a reset, ``tex`` takes the first entry
that retried requests of both ports contend for.

Under sustained miss load a freed entry waits for the turn holder's replay,
about ten cycles, so fewer requests are answered than when any miss may take
it. In the testbench's ``retry_fairness`` test (seed 4, every warp of both
ports missing on a new page in the cycle of its previous response) the block
answered 787, 804, 765, 642 and 576 requests in its steps at MMU latencies of
40, 47, 58, 69 and 80 cycles, against 1,083, 948, 811, 704 and 592 with the
rule that gave a freed entry to the first miss to reach P3. The longest wait
was 496 cycles.

7.9 Register accesses and traffic
---------------------------------

A register write takes effect at one edge (section 5.1). Lookups that passed
the affected stage before that edge used the old value, and requests
transferred after ``cfg_ack`` rises see the new value at all stages. A counter
read returns the count at that edge. The three L0 readback registers are read
separately (section 5.4). An L1 readback sees all L1 writes that entered the
L1 pipeline before it and none after it. A write to ``INJECT`` applies to the
first fill that writes the L1 after the write took effect.

7.10 Parity errors
------------------

An L1 probe reads all ways of the three page sizes at their sets and checks
the parity of each word read. If any word read has a parity error, the lookup
is answered with fault code 4, whether it hit or not, and its translation is
not copied into the L0. A word with a parity error stays in the L1 until a fill
or an invalidation overwrites it, and later probes of that set are answered
with fault code 4 until then. A lookup that treats the L1 as missing
(``l1_enable`` clear) does not check parity. Invalidation steps do not check
parity. This is the behaviour of the frozen level.

At the ECO level a lookup whose probe reads a parity error in any word is a
miss, whether or not another way hits, unless its request has already been
refetched for a parity error, as given below. Its translation is not copied into the L0. It merges
into a miss queue entry or allocates one, or is marked for retry, as any miss
does, and is answered after the fill (sections 7.4 and 7.5). Every word that
it read with a parity error is cleared to zero, both words of a 4 KB way, by
one L1 write that enters the L1 pipeline three cycles after the lookup's probe
entered it. That cycle is taken from probes and fills, as an invalidation step
would take it, but the clear is not an invalidation. It removes nothing from
the L0 or the miss queue, and does not raise ``mmu_inv_ready``. The following
table gives the outcome where the clear meets other traffic.

================================== ==============================================================
Case                               Outcome
================================== ==============================================================
Lookups to the same set that probe Each reads the words as they were before the clear. A lookup
the L1 in the two cycles after the that reads an error in turn is a miss, is counted in
lookup                             ``PARITY_ERRORS`` and clears again. ``PARITY_ERRORS`` can thus
                                   count more than one lookup for one bad word
Later lookups to the same set      Read the cleared words, which hold no translation until a fill
                                   writes them again
Fill written into a cleared way in The clear removes it again. Which way a fill takes is free, so
the two cycles before the clear    the requests that it wakes may miss again and send a new miss
                                   request
Fill of the miss itself, or any    Written after the clear
fill taken later
Errors in several ways             All are cleared by the one write, and the lookup is counted
                                   once
Invalidation                       The clear completes before the invalidation's own steps
                                   (section 6.4). What the invalidation removes is unchanged
================================== ==============================================================

The lookup records each way that it read with a parity error as empty, so the
fill that answers its miss takes the lowest-numbered way of its page size that
the lookup found empty or in error, and otherwise the way of the round robin.
When the lookup also hit its page in another way, the page is then held in two
ways (section 4.1). An L1 readback that enters the pipeline after the clear
reads 0 at that word until a fill writes it. ``INJECT`` therefore tests the
refetch at the ECO level. The lookup that reads the injected word counts once
in ``PARITY_ERRORS`` and once in ``MISSES``, sends a miss request (or merges),
and is answered from the new fill, whose parity is good unless ``INJECT`` was
armed again.

A request whose L1 miss read a parity error is marked for one refetch. When
the good fill of that refetch wakes it and its replay probes the L1 (it
misses the L0) and reads a parity error in any word again, the replay is
answered with fault code 4. It sends no miss request, counts in
``PARITY_ERRORS`` and not in ``MISSES``, and its words are cleared as for any
other lookup. A request therefore waits for at most one refetch for a parity
error, and an error that a clear cannot remove, such as a stuck bit, is
answered with code 4 after that refetch. Every other lookup and replay that
reads a parity error is a miss, including the replay woken by an injected
fill and a replay that reads the error in the word of another page.

The mark stays with the request through every replay woken by a good fill,
also one that misses the L1 without an error, until the request is answered.
A request replayed without a good fill (after a retry mark, a stale fill, or
an invalidation taken while it waits to be replayed) loses the mark and takes
the next parity error that it reads as a first one. The rule is the same
whatever ``l1_enable`` says. While it is clear only replays woken by a good
fill probe the L1, and such a replay without the mark that reads a parity
error is a miss and refetches.

7.11 Rules from the review of the plan
--------------------------------------

The following rules settle cases that the architecture plan left open.

1. Every sent miss queue entry stays until its own fill returns, and only that
   entry decides whether the fill is written. A fill left over after another
   fill of the same large page has answered the request can therefore never
   install an old translation after an invalidation.
2. Context and full invalidations mark stale all miss queue entries in their
   scope and the held fill, as page invalidations do.
3. The MMU discards this core's outstanding miss requests and queued fills
   when the core reset is asserted (section 8), so that no fill from before a
   core reset matches a miss made after it.
4. A stale entry takes priority over a fault status. The requests waiting on a
   stale entry always look up again, and a fault returned for it is discarded.
5. A replay woken by a good fill probes the L1 even when ``l1_enable`` is
   clear. With both ``l0_enable`` and ``l1_enable`` clear, all requests are
   still answered, through such a replay. At the ECO level such a replay that
   reads a parity error is answered with fault code 4 only after a refetch
   for a parity error (section 7.10).
6. A miss leaves the L stage for the miss buffer even at an edge at which an
   L1 result is due in the port's response register. Only a response waits for
   the register, so one port alone sustains one L1 probe per cycle.

7.12 Reset of one domain alone
------------------------------

A core reset (``rst_n``) resets everything on ``clk``, which is the whole
block except the register port front end. The L0, last-page registers, parked
requests, miss queue, registers and counters are cleared, and the turns of section 7.8
start again with no request retried. Requests, fills and
miss requests in flight are lost, and no response is given for a request
transferred before the reset. When ``rst_n`` is asserted, each ``ready`` and
``valid`` output on ``clk`` falls at once, and no port takes a transfer from
that moment. These outputs stay low until the reset is released and, for the
ready outputs, until the L1 walk ends (section 6.4). An invalidation held on
``mmu_inv_valid`` across the reset is taken after it.

The register port sees the core reset from the moment ``rst_n`` is asserted
until the second ``cfg_clk`` edge after ``rst_n`` rises. ``cfg_ack`` falls
at once when ``rst_n`` is asserted and is held low meanwhile, and a register access in progress, or one started
during the reset, stays pending. It is performed after the reset if
``cfg_req`` is still high at that edge, whether or not the core had
performed or acknowledged it before the reset, so a write can take effect
twice. It is then acknowledged at most 8 ``cfg_clk`` cycles after the
release of ``rst_n``. An access whose ``cfg_req`` has fallen by that edge is
not performed again.

A register port reset (``cfg_rst_n``) resets only the register port front end
on ``cfg_clk``. The core keeps its state, registers and counters, and its
traffic goes on unchanged. ``cfg_ack`` falls at once and stays low until the
reset is released, and ``cfg_req`` is ignored meanwhile. An access in progress
is abandoned, and a write that had reached the core may take effect. No
acknowledge from an abandoned access is ever given to a later one.

Each reset must be held asserted for at least 4 cycles of its own clock, with
the clock running. An access may start, and a request may be presented, in the
first cycle after either reset is released. Each is then taken as soon as the
logic behind its port is ready.

8 Rules for the requesters and the MMU
======================================

The block relies on the following rules, and the testbench checks each of
them at its ports.

=========================== ====================================================================
Party                       Rule
=========================== ====================================================================
Lookup requester            Keeps at most one request in flight per warp and port. A warp may
                            present its next request on a port from the cycle of the response
                            to its previous one
Lookup requester            Takes each response that is given
MMU                         Answers each miss request that it takes with exactly one fill,
                            whose ``mmu_fill_vpn`` and ``mmu_fill_ctx`` equal the request's.
                            Fills may come in any order and after any delay
MMU                         Sends no fill for a request that it has not taken
MMU                         Discards all outstanding miss requests of this core and all
                            fills for them not yet transferred when ``rst_n`` is asserted, before
                            it takes a new miss request
MMU                         Changes its page table before it raises ``mmu_inv_valid`` for that
                            change, so that walks begun after that see the change
MMU                         Holds ``mmu_inv_valid`` and its fields until ``mmu_inv_ready``,
                            and does not make the invalidation wait for a fill to be taken
Register port requester     Follows the four phases of section 3.5
Test                        Holds ``scan_enable`` and ``test_mode`` low in functional mode
=========================== ====================================================================
