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
                must run while ``cfg_rst_n`` is asserted. It may stop while ``cfg_req``
                and ``cfg_ack`` are low
``rst_n``       The shader core reset, active low. It may be asserted and released at any
                time, and is synchronized inside. It must also reach the MMU (section 3)
``cfg_rst_n``   The configuration reset, active low, asserted and released as ``rst_n``
=============== =========================================================================

Each reset must stay asserted for at least 4 cycles of its own clock. Either
reset may be used alone. A reset of the register port leaves translation
traffic undisturbed. A register access not yet acknowledged at a core reset,
or one started during it, stays pending and is performed after the reset, so
a write can take effect twice (*Kildare-TLB interface*, section 7.12).

In scan shift the tester drives ``clk`` and ``cfg_clk`` from one 100 MHz
shift clock, with their rising edges in phase at the pins, and holds
``test_mode`` and ``scan_enable`` high. Both must be low in functional mode.
Chain 0 starts on the ``cfg_clk`` flops and continues on ``clk`` flops through
a lockup latch that is open while ``cfg_clk`` is low, so the skew between the
two pins must stay within half a shift period. The shift constraints time the
pins as two 10 ns clocks with a common rising edge, and the step through the
latch is checked for setup and hold. Paths from ``cfg_clk`` registers into the
D pins of ``clk`` flops are bounded to one shift period and have no hold check,
because no D pin captures while ``scan_enable`` is high. Capture is timed in
neither mode, so a capture pulse must not reach both pins in the same cycle.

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
``func`` mode at SS, TT and FF. The delays count from the mean clock arrival
over all registers of ``clk`` (or ``cfg_clk``), as the register nearest that
mean sees it. The port registers do not all lie at that mean. In run be-22
those of ``clk`` lie up to 32.3 ps from it at SS, 23.4 ps at TT and 22.1 ps at
FF, and those of ``cfg_clk`` up to 2.4, 3.9 and 4.4 ps. An input must be stable at most the stated delay after that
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
at the block's ``clk`` pin so that the mean arrival over the block's
registers, which section 6.1 gives, lines up with its own load-store unit
and MMU registers. In ``func`` mode ``scan_in[0]`` counts from ``cfg_clk``,
since it reaches only the first flop of scan chain 0, a ``cfg_clk`` flop.

6.1 Slack of the databases
--------------------------

The block's slack in both modes is given in the following table for
release 1.1's frozen database (run be-22, with the mended M8 straps of the
power grid) and for release 1.0's two databases. The be-22 figures come
from the whole ``signoff`` record run at 516ac24 on its frozen database
(SIGNOFF OPEN, open on the gate-level runs of one test and on the
cell-area goal; ``runs/supply_grid_drc.rst``), and be-22's record run at
fa6b1fa in run be-23 gave the same. The be-23 ECO figures come from the
whole ``signoff`` record run of release 1.1's ECO level, built in run be-23
on be-22's frozen database, which ended in SIGNOFF FAIL on setup at SS
(``runs/eco_level_signoff.rst``). The be-9
figures come from the whole ``signoff`` run of run be-9, a clean ``make
signoff`` of commit 72ffffd, and the eco-12 figures from the whole
``signoff`` run of trial eco-12, the ECO level's make targets with the
scripts of commit 3956323 on a copy of be-9's final database; both ended in
SIGNOFF PASS (``runs/eco_runs.rst``, section 5.1). Paths through the
macros rest on their typical-only views and are estimates.

========== ======== ============ ============ ============
Database   Mode     SS           TT           FF
========== ======== ============ ============ ============
be-22      func     setup +6.4   setup +164.0 setup +238.7
                    hold +17.2   hold +13.4   hold +9.2
be-22      shift    setup +4,884 setup +4,910 setup +4,926
                    hold +17.2   hold +13.4   hold +9.2
be-23 ECO  func     setup -22.0  setup +165.3 setup +238.1
                    hold +20.8   hold +11.5   hold +9.8
be-23 ECO  shift    setup +4,884 setup +4,910 setup +4,926
                    hold +20.8   hold +11.5   hold +9.8
be-9       func     setup +6.1   setup +167.4 setup +239.3
                    hold +24.3   hold +13.4   hold +3.2
be-9       shift    setup +4,912 setup +4,926 setup +4,935
                    hold +24.3   hold +13.4   hold +5.5
eco-12     func     setup +5.2   setup +167.3 setup +239.2
                    hold +24.2   hold +13.4   hold +3.1
eco-12     shift    setup +4,912 setup +4,926 setup +4,935
                    hold +24.2   hold +13.4   hold +5.9
========== ======== ============ ============ ============

All figures are in ps. The mean clock arrival of ``clk`` over its
registers, from which the port budgets count, is 435.5 ps at SS, 323.6 ps
at TT and 264.8 ps at FF in be-22's frozen database, and that of
``cfg_clk`` 170.4, 123.1 and 97.1 ps (be-9: 418.9, 308.9 and 249.1 ps, and
170.3, 123.0 and 96.9 ps).

7 Hand-off views
================

``make views`` writes the views of one routed database into ``views/`` under
the build folder named by ``WORK``, so that the same targets serve the frozen
database and the database after the late change: ``make views`` builds the
frozen one first, and ``make write_views WORK=build/kildare_tlb_eco`` writes
those of the ECO database as it stands. The views come from the
final database, and each Liberty model is written in an OpenROAD session of
its own with one corner loaded. The files are listed in the following table.

=========================== ======= ==================================================
File                        Corner  Contents
=========================== ======= ==================================================
``kildare_tlb.gds``         all     Layout, streamed by the flow
``kildare_tlb.lef``         all     Abstract: outline of 223.02 by 111.51 um, signal
                                    pins on M4 to M7, ``VDD`` and ``VSS`` on M9, and
                                    obstructions on M1 to M9
``kildare_tlb_slow.lib``    SS      Timing model at 0.63 V and 100 C
``kildare_tlb_typical.lib`` TT      Timing model at 0.70 V and 25 C
``kildare_tlb_fast.lib``    FF      Timing model at 0.77 V and 0 C
``kildare_tlb.v``           all     Netlist after routing, with the scan chains and
                                    without taps and fill
``kildare_tlb.spef``        all     Parasitics from the flow's extraction
``kildare_tlb_func.sdc``    all     Functional mode constraints
``kildare_tlb_shift.sdc``   all     Scan shift mode constraints
``kildare_tlb.pins``        all     Pin order of section 4, as edge, layer and pin
=========================== ======= ==================================================

The mode SDCs source the port-budget procedures of the installed sign-off
command (``/opt/signoff/sdc.tcl``), which place each budget at the mean clock
arrival over all registers of its clock. They are read on the netlist with its SPEF,
with ``::clock_tree_built`` set to 1 so that the clocks are propagated.

7.1 Timing models
-----------------

Each model is written by ``write_timing_model`` with the SPEF read and the
clocks propagated, so its arcs count from the clock pins and include the
insertion delay of the block's tree. It is written from the flow's SDC after
routing, rewritten at run time without the ``set_driving_cell`` commands,
because the tool counts the clock port's driver into every arc. The inputs are
therefore ideal, and the shader core's drivers are timed at the top. On run
be-4 this took the clock-to-output delay of ``lsu_rsp_valid`` at 1.44 fF from
841.6 to 755.1 ps at SS and from 493.3 to 467.0 ps at FF.

The top must allow for three properties of the models:

- Each arc holds one delay, the latest arrival at its corner, and the top's
  hold checks use it too. Hold into top-level registers fed by the block must
  therefore be judged on the FF model and confirmed by flat timing.
- The models contain no derate. With a late derate of 2.0 added to the
  session, the SS model of run be-4 came out unchanged, so the top's own
  derate on the block stands for the block's variation.
- In ``func`` mode no data path joins a port and a macro. OpenSTA found only
  the clock tree on run be-4, so the arcs rest on the standard-cell views alone.

The fakeram macros have typical views only, and the SDCs derate them by 10%
each way at every corner. Every slack inside the block, at each corner and
from sign-off as well as from these views, rests on those views and is an
estimate.

7.2 Parasitics
--------------

ASAP7 has one set of extraction rules, for one process corner, so the flow
extracts the routed database once and the same SPEF serves SS, TT and FF. The
corners differ in their cell libraries alone. The sign-off command extracts
for itself. Read on the netlist of run be-4 with the ``func`` SDC of commit
f253acd, this SPEF gave a worst setup slack of -33.5 ps and a worst hold slack
of 9.9 ps at SS, the figures of the sign-off run on the same database.

7.3 Reading the views back
--------------------------

``make check_views`` reads the views as a top level would, one corner at a
time, and exits non-zero on a missing file, a link error or a loaded net
without parasitics. Each corner takes three OpenROAD sessions. The first links
the block's LEF and Liberty model, with the platform's cell views, under a
generated top that brings every block pin out, drives ``clk`` through a
platform buffer and puts a flop before ``lsu_req_valid`` and after
``lsu_rsp_valid``. The LEF pins must match the model's pins and directions and
the pin order's edges and layers, and setup and hold paths must be found
through both flops. The other two read the netlist, the SPEF and the SDC of
one mode each, and report the annotation with ``report_parasitic_annotation``.

The views of run be-4 were written by the commands of ``make views`` and read
back by ``make check_views`` with the results in the following table.

============================================== ======= ======= =======
Result                                         SS      TT      FF
============================================== ======= ======= =======
LEF and model pins matched (478 signal pins)   yes     yes     yes
Top linked, every block pin connected          yes     yes     yes
``clk`` to ``lsu_rsp_valid`` at 1.44 fF (ps)   755.1   573.0   467.0
Drivers without parasitics                     883     883     883
Loaded drivers without parasitics              0       0       0
============================================== ======= ======= =======

The 883 drivers without parasitics have no load. They are 747 dummy loads and
2 delay buffers of the clock tree, 114 spare cells and the unread inputs
``cfg_wdata[31:12]``. ``make check_views_bad`` removes the parasitics of
``lsu_req_valid`` from a copy of the SPEF and passes only when the check fails
on that driver alone, which it did on run be-4.

The views of release 1.1's frozen database (run be-22) were written by
``make views`` inside be-22's ``make signoff_frozen`` and read back there by
``make check_views`` and ``make check_views_bad``, where the bad SPEF made
the check fail for that reason alone. Every result in the be-22 column
equals be-20's. Those of release
1.0 (be-9 and trial eco-12) are given beside them. The results are given in
the following table.

=============================================== ================= ================= =================
Result                                          be-22             be-9              eco-12
=============================================== ================= ================= =================
LEF and model pins matched, on the pin order    yes, at SS, TT,   yes, at SS, TT,   yes, at SS, TT,
(478 signal pins)                               FF                FF                FF
Top linked, every block pin connected           yes               yes               yes
Paths from a top flop into ``lsu_req_valid``    found             found             found
and from ``lsu_rsp_valid`` to one
``lsu_rsp_valid`` arrival at the top flop, SS,  831.0, 617.1,     690.8, 510.5,     690.8, 510.5,
TT, FF (ps)                                     498.3             409.3             409.3
Drivers without parasitics (all without load)   136               883               870
Loaded drivers without parasitics, both modes   0                 0                 0
=============================================== ================= ================= =================

The 136 drivers without parasitics in be-22 are the spare cells, the
unread inputs ``cfg_wdata[31:12]`` and two leaf buffers of the clock tree
that drive nothing (README, section 1). The later arrival of
``lsu_rsp_valid`` in release 1.1 (839.3 ps at SS in run be-18) has not been
traced. Release 1.1's
leakage recovery moves cells with 80 ps of setup slack or more to RVT, and
sign-off found every output within its budget.

The views of release 1.1's ECO database (run be-23) were written by
``make write_views WORK=build/kildare_tlb_eco`` and read back by ``make
check_views`` and ``make check_views_bad``, which passed, the bad SPEF
failing for its own reason; their results were not tabulated here
(``runs/eco_level_signoff.rst``). That database misses setup at SS.

The slack at each corner and the sign-off result of each database are given in the README and in the run
records.
