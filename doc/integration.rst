=============================
Kildare-TLB integration notes
=============================

1 Design
========

Kildare-TLB is a hard block, ``kildare_tlb``, placed once in each shader core
between the load-store and texture address paths and the shared MMU. Its
ports, handshakes and ordering rules are specified in the *Kildare-TLB
interface*, and its floorplan, clocking and budgets in the *Kildare-TLB
specification*. These notes list what the shader core must connect and
provide.

2 Clocks and resets
===================

The clock and reset pins are connected as the following table shows.

=============== =========================================================================
Pin             Connection
=============== =========================================================================
``clk``         The shader core clock, 937.5 MHz. It must run while ``rst_n`` is asserted
``cfg_clk``     The configuration clock, 250 MHz, with no phase relation to ``clk``. It
                must run while ``cfg_rst_n`` is asserted
``rst_n``       The shader core reset, active low. It may be asserted and released at any
                time, and is synchronized inside. It must also reach the MMU (section 3)
``cfg_rst_n``   The configuration reset, active low, asserted and released as ``rst_n``
=============== =========================================================================

Each reset must stay asserted for at least 4 cycles of its own clock. Either
reset may be used alone. A reset of the register port leaves translation
traffic undisturbed, and a core reset leaves the register port's requester
free to start an access, which completes after the core reset ends.

In scan test, ``clk`` and ``cfg_clk`` must both be driven from the 100 MHz
shift clock, with the skew between the two held within what the lockup latch
of chain 0 absorbs (half a shift period). ``test_mode`` and ``scan_enable``
must be high in shift and low in functional mode.

3 MMU connection
================

The MMU must keep the rules of the *Kildare-TLB interface*, section 8. One of
them needs a wire: when this core's ``rst_n`` is asserted, the MMU must
discard every miss request that it has taken from this block and not yet
answered, and every fill for it not yet transferred, before it takes a new
miss request from the block. Requests and fills carry no identifier, so a
fill left over from before the reset would otherwise match a new miss of the
same context and page and install the translation of a previous owner. The
core's ``rst_n`` (or a signal asserted with it) is therefore connected to the
MMU's discard input for this core.

The MMU must also make each walk begun after it raises ``mmu_inv_valid`` see
the page-table change that the invalidation announces, and it must not hold
back an invalidation until a fill has been taken. It walks a request no
earlier than it takes it. Software changes the page table before the
invalidation is sent. Under these rules the block may mark its outstanding
misses stale at any point between taking the invalidation and clearing the
L0, and the protocol models check both ends of that window.

An invalidation that the MMU holds on ``mmu_inv_valid`` across a core reset is
taken again after the reset. Requests in flight at a core reset are dropped
and never answered, so the load-store and texture units must not wait for
them.

4 Pins
======

All signal pins are on the south and west edges, in the order and on the
layers given in the *Kildare-TLB specification*, section 10.3. The south edge
holds the lookup ports, interleaved bit by bit in the load-store unit's order,
and the MMU group at its east end. The west edge holds the clocks, resets,
scan and register port. The order is written once in the flow's pin-order
file and does not change, including across the late change. The shader core's
load-store unit abuts the south edge and must present its pins in the same
order.

5 Supply
========

``VDD`` and ``VSS`` are brought out as block pins on every M9 strap
(*Kildare-TLB specification*, section 11), and these are the feed points. The shader core's
grid must connect to all of them. The block draws at most about 46 mW at SS
(an estimate, of which 21 mW is the macros).

The block is held to a static drop of 3% of 0.63 V, 18.9 mV, on each rail,
measured from its M9 pins. The drop of the shader core's grid up to those pins
adds to it, so the shader core must budget its own share of the supply
tolerance above the block's.

6 Timing at the boundary
========================

The block is closed against the external delays in the following table, in
``func`` mode at SS, TT and FF. The delays count from the mean arrival of
``clk`` (or ``cfg_clk``) at the block's port registers, which lie within 15 ps
of that mean. An input must be stable at most the stated delay after that
clock edge, and an output is valid at least the stated delay before the next
one. Inputs are taken as driven by a ``BUFx2_ASAP7_75t_R`` and outputs
as loaded with 5 fF.

=================================================== =========== =================
Group                                               Clock       Input and output
                                                                delay
=================================================== =========== =================
``lsu_req_*``, ``tex_req_*`` (``*_req_ready`` out)  ``clk``     430 ps
``lsu_rsp_*``, ``tex_rsp_*``                        ``clk``     480 ps
``mmu_req_*``, ``mmu_fill_*``, ``mmu_inv_*``        ``clk``     580 ps
``cfg_*``                                           ``cfg_clk`` 2 ns
``scan_*``, ``test_mode`` and other pins in shift   shift clock 3 ns
=================================================== =========== =================

Every port is registered at the pin except ``mmu_req_ready``, which drives the
load enable of the block's miss request register. The MMU's path to it must
therefore meet the 580 ps input delay without a margin from a register of the
block. The resets are asynchronous inputs. The shader core supplies the clock
at the block's ``clk`` pin so that the mean arrival at the port registers,
which the hand-off timing views give, lines up with its own load-store unit
and MMU registers.

7 Hand-off views
================

The Makefile builds the views in the following table from a clean checkout,
for the frozen database and for the database after the late change.

=============== ==============================================================
View            Contents
=============== ==============================================================
GDS             Layout, streamed with the platform's layer map
LEF             Abstract with the outline, the signal pins on M4 to M7 and
                the supply pins on M9
Liberty         Timing views at SS, TT and FF
Netlist         Verilog netlist after routing, with the scan chains
SPEF            Extracted parasitics at each corner
SDC             Constraints for ``func`` and ``shift``
Pin order       The pin-order file of section 4
=============== ==============================================================

The slack at each corner and the sign-off result of each database are given in
the README and in the run records.
