Closure run be-9: the leaf slew bound
=====================================

1 The miss
----------

Run be-7 left one row open: clock slew at TT, 81.2 ps against 60 ps on 48
flop clock pins of five routed leaf nets (``runs/second_closure_run.rst``,
section 7). Each net is driven by a BUFx24 at 11 to 12 ps, so the rise
comes from the wire.

2 What was read
---------------

Run be-8 repeated be-7 exactly up to global route, so its databases stand
for be-7's. On them:

- The leaves' wire length alone does not single out the five: their
  spanning trees over the sinks measure 52 to 97 um, and 209 of the 1,131
  leaves measure more than 60 um.
- The tree builder places the leaf buffers of a small gated tree at the
  branch points of its H-tree, not among their sinks. The BUFx24 of
  ``clknet_2_1__leaf_u_lsu.g_warp[21].filter_clk`` stood 40 um from the
  centre of its 14 sinks, and that of
  ``clknet_3_0__leaf_u_select.stage_clk`` 63 um from its 11 sinks, which
  lie in a 70 x 4 um strip.
- The tree stage models clock wires on M5 (19 ohm/um), which suits the
  trunk. A leaf is routed on M2 to M4 as well (be-7: the worst leaf had
  33 um of M3 and 13 um of M2 among its 98 um), and the platform's clock
  wire model (51 ohm/um) allows for that. Estimated with it from placement,
  ``make leaf_slew`` ranks the five leaves 1st, 2nd, 3rd, 5th and 7th of
  1,131 at TT, at 52 to 70 ps, and reads them 1.03 to 1.2 times higher at
  SS. The routed slew was up to 1.57 times the estimate (81.2 ps against
  51.8 ps on ``clknet_2_2__leaf_u_lsu.g_warp[8].filter_clk``).

3 The change (72ffffd)
----------------------

Before the macro and port-register steps, the tree stage estimates every
leaf of both clocks at SS with the platform's clock wire model. A leaf whose
worst sink exceeds 35 ps (60 ps over 1.57 is 38 ps at TT, and SS reads
higher still, so 35 ps at SS leaves a margin) is cut across the longer side
of its sinks' box until each group's box has a half-perimeter of at most 30
um. The first group keeps the leaf buffer, each other group gets a copy of
it on the same input net, and each buffer stands at its group's centre, so
every sink stays at the same tree level.

Three trials ran on be-8's placement, each from its tree stage, with the
flow's scripts changed in a scratch clone:

- leaf-1: each leaf over the limit halved, in up to three rounds. The second
  round read the same slews as the first on leaves it had already halved,
  so the rounds did not converge; it was stopped in its tree stage. Why the
  flow's session read stale slews after the edits was not found (a separate
  session on be-8's database read new ones), so the committed change
  estimates once and cuts each leaf to its final groups at once.
- leaf-2: one halving for each leaf over the limit. The worst leaf fell from
  70.1 to 55.5 ps at TT, and two leaves of wide boxes (96 x 19 and
  70 x 4 um) stayed at 55.5 and 39.4 ps.
- leaf-3: the change as committed. 39 leaves were over 35 ps at SS, and 72
  buffers were added.

``make leaf_slew`` at TT on the global-route databases:

================================= ============== ==============
Leaves at global route            be-8           leaf-3
================================= ============== ==============
Leaves                            1,131          1,201
Worst leaf                        70.1 ps        32.2 ps
Leaves over 30, 35, 40, 50 ps     35, 15, 13, 7  8, 0, 0, 0
================================= ============== ==============

The five leaves of be-7's miss and the groups that kept their names read
11.5 to 26.3 ps in leaf-3.

Flow figures at SS (setup) and FF (hold), as the runs table gives them:

================================= ============== ==============
Figure                            be-8           leaf-3
================================= ============== ==============
Tree: setup, hold                 +17.9, -8.0 ps +17.1, +9.5 ps
Tree: hold buffers                2,368          2,517
Global route: setup, hold         +17.1, +11.0   +17.0, +9.8 ps
Global route: hold buffers        2,627          3,177
Port-register skew at SS, FF      28.9, 26.5 ps  24.5, 21.1 ps
Global-route overflow             0              0
Cells, cell area                  53,220,        53,859,
                                  9,438.2 um2    9,503.3 um2
================================= ============== ==============

The split leaves arrive earlier, since each buffer drives less wire, and
repair at global route added 550 more hold buffers than in be-8.

4 Run be-9
----------

Run be-9 is one ``make signoff ROUTE_CORES=10`` from a clean clone of commit
72ffffd, with an empty build folder. It took 2 hours 54 minutes: 25 minutes
from synthesis to global route on 8 threads, 2 hours 4 minutes of detailed
routing on 10 threads, then fill, the ECO stage, the final stage, the views,
the ``signoff`` run and the project's checks. Its tree and global-route
figures equal those of trial leaf-3 to the tenth of a picosecond.

Detailed routing ended with no violation in its ninth pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.  Number of violations = 26986.
   [INFO DRT-0195] Start 3rd optimization iteration.  Number of violations = 161.
   [INFO DRT-0195] Start 8th guides tiles iteration.  Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:25:18, elapsed time = 02:04:02, memory = 22773.01 (MB), peak = 27116.60 (MB)

The flow's extraction of the routed design read setup 28 ps below global
route (-11.0 ps at SS, TNS -25.7 ps; be-7: -20.1 ps) and hold +3.2 ps at FF
(be-7: +1.8 ps). Hold met, so the ECO stage's hold step did not run.
Thirteen Vt swaps, which keep every wire, mended setup:

.. code-block:: text

   eco: _55027_ XOR2x2_ASAP7_75t_R -> XOR2x2_ASAP7_75t_SL, u_tex.rsp_pa[12]$_DFF_P_/D -11.0 -> -4.6 ps
   eco: place7368 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, u_tex.rsp_pa[12]$_DFF_P_/D -4.6 -> -1.1 ps
   eco: 13 cells swapped to SL, 0 endpoints left short
   figures eco after: setup WNS at SS            6.1 ps
   figures eco after: hold WNS at FF             3.2 ps

5 Sign-off
----------

The whole ``signoff`` run inside ``make signoff``, with ``signoff/pending``
empty, passed every check that applies, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 485 s
   SIGNOFF PASS kildare_tlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
           slew/func/TT: 42.963 ps (at most 60), u_lsu.g_warp[25].filter_vpn_q[25]$_DFF_P_/CLK; 0 of 12218 pins over

(The last line is the clock slew item of the ``clocks`` check, from the
run's ``report.json``.) Every project check passed in the same
``make signoff``: the floorplan and scan targets on the placed and routed
design, scan shift through all eight chains (12,213 flops), no control
output unknown after reset, the SLVT share (12.30%) and the hand-off views
read back at SS, TT and FF, each with its bad case seen to fail.

================================= ================ ================
Sign-off figure                   be-7             be-9
================================= ================ ================
Verdict                           FAIL (slew TT)   PASS
Setup at SS, func                 +5.3 ps          +6.1 ps
Setup at TT, func                 +168.7 ps        +167.4 ps
Setup at FF, func                 +240.5 ps        +239.3 ps
Setup at SS, TT, FF, shift        +4.91, +4.93,    +4.91, +4.93,
                                  +4.94 ns         +4.94 ns
Hold at SS, func and shift        +29.0 ps         +24.3 ps
Hold at TT, func and shift        +16.7 ps         +13.4 ps
Hold at FF, func                  +5.1 ps          +3.2 ps
Hold at FF, shift                 +5.1 ps          +5.5 ps
TNS, setup and hold, every corner 0                0
Clock latency at SS (clk)         412.8 ps         418.9 ps
Clock latency at SS (cfg_clk)     170 ps           170.3 ps
Clock skew at SS (clk)            77.0 ps          138.0 ps
Port-register skew (worst corner) 27.0 ps          29.6 ps (FF)
Clock slew at TT                  81.2 ps          43.0 ps
Signal slew, worst at SS          n/r              284.7 ps of 320
Cells, cell area                  53,220, 9,438.2  53,859, 9,503.3
                                  um2              um2
Hold buffers                      2,627            3,177
SLVT share                        12.43%           12.30%
Wire                              542,270 um       547,803 um
Power at SS on the workload       66.35 mW         66.62 mW
IR drop, static                   0.92% (5.8 mV)   0.92% (5.8 mV)
DRC (judged), LVS                 0, pass          0, pass
================================= ================ ================

n/r: not recorded for be-7. DRC ran on 56 of the die's 276 windows; 33,963
markers lie in rules that stock blocks break too and are not judged. LVS
on ASAP7 traces the GDS's metal and vias to the cells' pins (0 shorts,
0 of 53,941 nets open); no device is extracted.

Clock arrival by group at SS, from the final stage's report (flow
extraction):

.. code-block:: text

   figures clock clk slow flops   11634 pins  earliest  373.9  mean  419.1  latest  511.9  spread  138.0 ps
   figures clock clk slow macros     14 pins  earliest  445.3  mean  463.5  latest  481.3  spread   36.1 ps
   figures clock clk slow ports     523 pins  earliest  392.8  mean  412.8  latest  431.5  spread   38.7 ps

6 What the change cost, and what is left
----------------------------------------

The flops' arrival spread at SS rose from 91.4 ps (be-8, global route) to
143.3 ps at global route and 138.0 ps once routed. A timing session on
be-9's global-route database with global-route parasitics names the latest
flops: all lie on split leaves of the ``u_select`` and ``u_issue`` stage
trees (``u_select.op_p2[49]`` to ``[60]`` and ``u_issue.op_p1[49]`` to
``[60]``, 561 to 565 ps against a latest of 519 ps in be-8). Their leaves
were cut into three to six groups over boxes of 75 to 115 um, and every copy
hangs on the one input net of the original leaf buffer, which now reaches
across the whole span. Repair absorbed the skew
(550 more hold buffers at global route), and every sign-off item passes,
but the closest hold path at FF (+3.2 ps, ``u_core_reset.second_stage`` to
``u_select.op_p2[59]``) ends on one of those late flops. The next tree
should give a leaf cut into more than two groups a buffer of its own on the
input net, at the groups' centre, rather than one longer input net.

The leaf estimate runs once in the tree stage, because a second round in the
flow's session read stale slews (section 3). ``make leaf_slew`` reads the
result in a session of its own.
