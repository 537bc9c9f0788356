Routed run and first whole sign-off
===================================

1 Design and run
----------------

Run be-4 built the RTL of 940470e with the flow of commit 9570e34 in one
build folder: synthesis and placement with the spare gates and the 1.0 um
gap between stacked 128x64 macros, the clock tree, global route, detailed
routing on 12 threads with a limit of 16 passes, and the stages that
followed. It is the first run with a routed database. Two changes came out
of its clock tree and global route, and two more out of the sign-off
checks run on its global-route netlist, as described below.

2 Port registers behind clock gates
-----------------------------------

The first tree of this run left the port-register skew at 39.1 ps at SS.
The post-tree step had moved only registers on the ungated tree, and
logged the rest:

.. code-block:: text

   cts: port register u_lsu.g_input\[0\].va_q\[37\]$_DFF_P_ -38.1 ps is not on the ungated tree, left
   cts: port register u_miss_queue.mmu_req_vpn\[5\]$_DFF_P_ +30.1 ps is not on the ungated tree, left

All 312 such registers sat behind six clock gates: the two input gates of
each request port (114 registers, 21 to 38 ps early) and the request gates
of the issue stage and the miss queue (84 registers, 27 to 31 ps late).
The tree builder had put delay buffers between the leaves and the late
gates. The step now walks from such a register to its gate and moves the
gate's clock pin instead, so that the whole gated branch shifts:

.. code-block:: text

   cts: 114 early port registers of clknet_leaf_49_clk (2 sinks) moved to clknet_port_0, -38.2 to -32.9 ps
   cts: 42 late port registers of delaynet_11_clk (1 sinks) moved to clknet_port_5, +27.0 to +27.7 ps

The tree was built again from the same placement, and the skew came to
20.5 ps at SS and 18.5 ps at FF.

3 Skew at global route
----------------------

With global-route parasitics the skew rose to 38.6 ps at SS. The late
registers were the three small groups that the step had moved one level up
the tree and then delayed by two BUFx2 stages, which placement parasitics
had put at -15 to -20 ps:

.. code-block:: text

   off  +38.6 u_issue.seq_idle$_SDFF_PN0_ | clknet_port_6_1_2<-clkbuf_port_6_1_2 clknet_port_6_1<-clkbuf_port_6_1 clknet_port_6<-clkbuf_port_6
   off  +37.4 u_fill.mmu_fill_ready$_SDFF_PN0_ | clknet_port_3_1_2<-clkbuf_port_3_1_2 clknet_port_3_1<-clkbuf_port_3_1 clknet_port_3<-clkbuf_port_3
   off  +31.0 u_fill.fill_valid$_SDFF_PN0_ | clknet_port_4_1_2<-clkbuf_port_4_1_2 clknet_port_4_1<-clkbuf_port_4_1 clknet_port_4<-clkbuf_port_4

These delays are settled where they can be measured, after routing: the new
ECO stage takes out the last delay stage above any port register more than
25 ps after the mean arrival at SS with extracted parasitics. Run on the
global-route database as a test, it took out the three stages above.

4 Checks on the global-route netlist
------------------------------------

Some of signoff's logic checks were run on the global-route database while
detailed routing went on. Two findings followed.

Netlist names. The netlist written from the database could not be read:

.. code-block:: text

   ERROR: Cannot add cell `\net9611_tree_0_0' because a signal with the same name was already created

The scan enable and test mode trees of the tree stage name each buffer and
its output net alike (654 pairs). The ECO stage now renames such nets. On a
renamed copy, size, structure, crossings, equiv and rtl passed.

Gate-level simulation. gatesim failed all twelve bench tests on the
synthesized netlist and passed them on the global-route netlist:

.. code-block:: text

   fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
     ERROR [registers] cycle 318: register 00000000 reads 00000000 after reset, expected 4b544c42

A trace of the simulation showed that the register front's capture term
(``cfg_req & ~request_pin``) was evaluated only at the next ``cfg_clk``
edge, because the bench writes ``cfg_req`` from a static task of a class,
so the capture gate never opened. The netlist's logic is correct. The bench
now drives the pin through a module-level copy, and gatesim passed 24 of 24
on both netlists.

5 Results by stage
------------------

The figures of each stage are given in the following table, with setup at SS
and hold at FF from the flow's own timing: placement parasitics for the
tree, global-route parasitics at global route, and the flow's extraction
after detailed routing.

============================ ============ ============ ============ ============
Figure                       Tree, before Tree,        Global       Detailed
                             repair       repaired     route        route
============================ ============ ============ ============ ============
Setup WNS at SS              -162.6 ps    0.0 ps       -5.4 ps      -22.0 ps
Setup TNS at SS              -9,906 ps    0.0 ps       -17.4 ps     -313.2 ps
Hold WNS at FF               -114.7 ps    +4.7 ps      +4.0 ps      -6.7 ps
Hold TNS at FF               -25,223 ps   0 ps         0 ps         -13.0 ps
Port-register skew, SS / FF  20.5 / 18.5  20.5 / 18.5  38.6 / 29.1  25.8 / 21.6
Cells                        49,780       53,157       54,142       54,142
Cell area                    9,154 um2    9,426 um2    9,511 um2    9,511 um2
SLVT share                   11.9%        11.4%        11.5%        11.5%
============================ ============ ============ ============ ============

Cells and area are standard cells without taps, fill and decap. Repair after
the tree inserted 75 buffers for setup and 2,509 for hold, against 962 hold
buffers in be-3; the placement with the macro gap and the spare gates holds
more short scan paths across gated branches. Global route had no overflow
(M2 to M4 at 52, 52 and 47%, M5 to M7 at 19, 23 and 1%) and its repair
inserted 225 buffers for setup and 412 for hold. The worst setup path after
routing runs from ``u_resolve.l0_write_vpn[6]`` to the last-page registers
of both ports (``u_lsu.filter_valid[9]``, -22.0 ps).

6 Detailed routing
------------------

Detailed routing started from the global route with fill and decap already
placed, on 12 threads. Its passes are given in the following table, from the
router's own lines.

====== =========== ========== ===========
Pass   Violations  Elapsed    Memory peak
====== =========== ========== ===========
0      25,526      26 min     25.3 GB
1      3,802       30 min     28.3 GB
2      3,201       22 min     28.3 GB
3      293         14 min     28.3 GB
4      20          4 min      28.3 GB
5      9           3 min      28.3 GB
6      9           1 min      28.3 GB
7      0           12 min     28.3 GB
====== =========== ========== ===========

The stage took 1 h 56 min. After pass 4 the violations left were M3
spacing and shorts against VDD beside the supply via stacks and on two
clock nets behind gates, which the router's stubborn-tiles pass (7) cleared.
Against be-3 the gap between stacked macros removed the three violations
that the router could not mend.

7 ECO stage
-----------

The routed database was extracted by the flow (RCX, the platform's rules)
and read at each corner on its own: setup -22.0 ps at SS (TNS -313.2 ps, 80
endpoints) and hold -6.7 ps at FF (TNS -13.0 ps, three endpoints, two of
them scan inputs). The ECO stage was meant to mend these on the routed
database, and each way of running the repair failed:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8605/Y' and
     net 'net8604' at grid (174705, 43035): found route to 1 pins, expected 13
   [ERROR EST-0104] inconsistent parasitics state
   Completing 30% with 1128767 violations.

With the extracted parasitics and an incremental global route,
repair_timing stopped on net8604, whose saved guides do not reach its pins.
With placement or global-route estimates on the routed design it refused to
start. With the design routed globally afresh before extraction, setup
repair again stopped on net8604 (after taking the worst slack from -22.0 to
-15.7 ps), hold repair inserted two buffers (-6.7 to +3.0 ps), and the
router's first pass then reported over a million violations against the
kept wires, so that attempt was stopped. The stage now runs with
ECO_REPAIR = 0: it renames the 654 nets that share a cell's name and writes
the routed database on unchanged. The misses stay open.

8 Whole sign-off run
--------------------

The whole run was made three times on be-4's layout, each after a fix that
the one before called for. The first found 240 supply pins on no net (the
spare gates and their tie cells, which are dont_touch and which
global_connect passes over), so the IR drop could not be counted; the ECO
stage now ties them. The second found the router's patches missing:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 5176 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 15563 of 'enclosure of V1 by M2 on one side : 5nm'
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage had extracted the design before writing it; it now writes
first. The second run also failed hold in shift mode by up to 218 ps at SS,
on paths from ``cfg_clk`` registers into D pins of ``clk`` scan flops, which
shift never captures; the shift SDC now takes them out as false paths.
signoff's constrained check then asks for a bound on them. A set_max_delay
of one shift period written with -through those D pins matched no path in
its exception check, so the false paths stay and the item is open.

The third run (flow commit 0df29b6) gives the figures below, from its
report. A fourth, at commit aa66e31 with the same layout and the misses
listed in ``signoff/pending``, gave the same figures and SIGNOFF OPEN; its
``--record`` wrote ``signoff.csv``. Timing is in both modes at each corner,
with signoff's own extraction.

================ ============ ============ ============ ============
Mode, corner     Setup WNS    Hold WNS     Setup, FF    Hold, SS
================ ============ ============ ============ ============
func             -33.5 ps SS  -3.4 ps FF   +183.1 ps    +9.9 ps
shift            +4,911 ps SS -3.4 ps FF   +4,935 ps    +9.9 ps
================ ============ ============ ============ ============

At TT, setup is +108.1 ps in func mode and hold +2.3 ps in both. Setup at
SS misses on 44 of 25,320 endpoints (-346.8 ps in all); the worst runs from
``scan_in[0]`` into the SI pin of ``u_cfg.cfg_rdata[16]``, the rest from
``u_resolve.l0_write_vpn`` to the last-page registers. Hold at FF misses on
two scan paths. The other figures are given in the following table.

============================ ===========================================
Figure                       Value
============================ ===========================================
Routing                      0 violations (signoff routing check)
DRC                          0 judged; 33,785 markers in 18 rules that
                             stock blocks break too; 56 of 276 windows
LVS                          0 shorts, 0 opens, 0 wires missing from GDS
IR drop                      0.92% on VDD (5.8 mV), 0.91% on VSS, static
Power                        66.5 mW at SS on the workload, 58.2 mW of it
                             the macros' stated figure
Port-register skew           26.9 ps
Clock latency, skew          442.6 ps, 162.9 ps
Clock slew at TT             173.2 ps (limit 60), 16 pins
Cells, area                  54,142 cells, 9,511 um2
Utilization                  61.4% of the core with the macros
============================ ===========================================

Checks that failed: slack (above), clocks (slew at TT on
``clknet_3_7_0_clk_regs``, one BUFx12 that drives seven macro clock buffers
up to 70 um away and nine leaves), electrical (30 pins over the 320 ps slew
limit at SS, and three scan ports without a buffer) and constrained (the
shift crossings above, 633 paths without a bound). Each stands in
``signoff/pending``. The layout is shown in ``kildare_tlb_route.png``.

The project's own checks passed on the routed database: scan shift through
all eight chains (12,193 flops) at three ``cfg_clk`` offsets, no unknown
control output after reset, SLVT share 11.51%, and the floorplan and scan
targets. The chain tracer of the floorplan check first stopped on chains 6
and 7, since it looked through at most eight buffers and hold repair had
put more on some scan connections; it now looks 64 deep.

9 Not checked
-------------

Setup and hold at the slow and fast corners remain open, as do the clock
and signal slews. The ECO stage's repair does not run, so the last timing
misses are not mended by ECO. The hand-off views were built from this
layout (``make views``) but not read back by a top level. DRC
ran on 56 of the die's 276 windows, as signoff draws them. Power and IR drop
rest on the macros' stated figures and activity from a run without cell
delays.
