==================================================
The clk arrival spread of be-19 and its balance
==================================================

Run be-19, the first layout of the sharing rule of free miss queue entries
(``runs/sharing_rule_run.rst``), widened the ``clk`` flop arrival spread at
SS from be-18's 123.7 ps to 151.6 ps. The clock tree scripts had not
changed between the two runs. This record gives:

- the clock figures of be-18 and be-19 side by side;
- where be-19's spread comes from;
- why the tree stage's balance left it;
- the balance at global route that mends it (``flow/scripts/clock_balance.tcl``),
  and the trials of it on be-19's databases;
- the clock slew of be-19.

A trial of the balance on a copy of be-19's databases, routed to its final
stage, read a spread of 86.6 ps (section 4.2). Run be-20 then built the
layout with the balance from an empty build folder and read 87.2 ps; its
figures stand beside be-18's and be-19's in ``release_1_1_layout.rst``,
section 3.

1 The figures
=============

``make clock_report TREE_STAGE=6_final TREE_SPEF=...`` read each run's final
database with its SPEF at the commit that adds this record (the report's
clock gate groups are new in it; the other figures are those that the
report gave before). The sign-off figures come from each run's record run
(``runs/release_1_1_signoff.rst`` for be-18, ``runs/sharing_rule_run.rst``
for be-19).

======================================== =========== ===========
Figure (SS unless named)                 be-18       be-19
======================================== =========== ===========
``clk`` flops                            12,221      12,296
Flop arrival, earliest (ps)              380.8       380.1
Flop arrival, latest (ps)                504.4       531.7
Flop arrival spread (ps)                 123.7       151.6
Mean flop arrival (ps)                   421.5       437.9
Macro group spread (ps)                  72.4        47.1
Port-register group spread (ps)          69.2        65.0
Sign-off clock skew of ``clk`` (ps)      123.7       151.6
Sign-off clock latency of ``clk`` (ps)   421.5       437.9
Sign-off port-register skew (ps)         45.3        34.2
Sign-off clock slew at TT (ps)           41.9        58.8
======================================== =========== ===========

Sign-off's clock skew of ``clk`` is again the flop arrival spread, and its
latency the mean flop arrival.

2 Where be-19's spread comes from
=================================

Each ``clk`` flop counts in the group of the nearest clock gate up its
tree (``ungated`` where there is none). The groups whose flops arrive
latest and earliest on average, as offsets from the mean of all flops,
were these (final databases with SPEF; ``make clock_report`` prints the six latest and
four earliest groups of each database, and the rest of the table comes
from the arrivals of the same sessions, grouped by a script outside the
tree):

============================================= ========== ========== ==========
Group                                         Flops      be-18 (ps) be-19 (ps)
============================================= ========== ========== ==========
``u_lsu.g_warp[29].u_filter_gate``            47         +10.7      +78.4
``u_issue.u_stage_gate`` (P1 operand)         110        +20.2      +50.9
``u_select.u_stage_gate`` (P2 operand)        104        -27.6      +41.4
``u_lsu.g_warp[25].u_filter_gate``            47         -11.2      +40.1
ungated                                       1,046 and  +38.5      +21.5
                                              1,121
``u_tex.g_warp[0].u_park_gate``               52         -18.5      -31.9
============================================= ========== ========== ==========

The latest flops of be-19 are ``u_issue.op_p1``, at 521.0 to 531.7 ps.
Below their clock gate, four buffer levels lead to them. Two of the
gate's leaves had been cut by the leaf slew bound of the tree stage
(``clock_stages.tcl``), and their copies hang one trunk buffer deeper
(``clkbuf_bound_trunk_11`` and ``_13``; be-18 had one such trunk,
``clkbuf_bound_trunk_9``). The clock path of the latest flop of each run,
read at SS from its final database (``report_checks`` with the clock path
expanded, early derate), differs by 25.3 ps in all:

- the clock port's own net: +17.6 ps (24.0 against 20.4 fF), common to
  every flop of the gate-level tree;
- the leaf buffer that drives the gate (``clkbuf_leaf_25_clk`` against
  ``clkbuf_leaf_26_clk``, BUFx8): 83.5 against 64.4 ps;
- the rest, inside the gated tree: -11.4 ps.

The earliest flop of be-19 is ``u_lsu.miss_va[12]``, at 380.1 ps, 22.9 ps
before the next one. The tree builder hung it on a trunk net,
``clknet_3_3_0_clk_regs``, which also drives five buffers; it stays there
from the tree database to the final one. Without it, be-19's spread would be
128.7 ps.

So the spread rose because three gated trees of be-19 came out late
(the clock gates of the P1 and P2 operand registers and of one warp's
filter register), and one lone flop early. Nothing in the flow had
judged either at a stage where the figures are known.

3 Why the tree stage left it
============================

The tree stage balances leaves (``cts::balance_leaves``): a leaf more than
20 ps early gets a delay buffer, for three rounds, by arrivals estimated
from placement with the tree's wire model (M5). It reads leaf nets only,
so a flop on a trunk net is never delayed, and a late leaf is only
counted. Its estimates also misjudge the gated trees. The groups' mean
offsets of each stage's database were read by ``make clock_report`` with
placement estimates (``TREE_STAGE=4_cts``), with a global route of the
session's own (``TREE_STAGE=5_1_grt TREE_GLOBAL_ROUTE=1``), and with the
final SPEF:

=========================================== ========= ========= =========
Group mean offset (ps)                      Tree      Global    Final
                                            stage     route     (SPEF)
=========================================== ========= ========= =========
be-18 ``u_issue.u_stage_gate``              +19.0     +11.3     +20.2
be-18 ``u_select.u_stage_gate``             +2.1      -22.2     -27.6
be-19 ``u_issue.u_stage_gate``              +25.5     +37.5     +50.9
be-19 ``u_select.u_stage_gate``             +17.0     +18.7     +41.4
be-18, correlation of the 202 groups'       0.76      0.93
offsets with the final ones
be-19, the same                             0.69      0.92
=========================================== ========= ========= =========

The offsets of the whole table and the correlations were computed, by a
script outside the tree, from each flop's arrival and clock path as those
three kinds of session read them; ``make clock_report`` prints the six
latest and four earliest groups of each. The global route's parasitics rank the groups as the final
database does; the tree stage's do not. At the global route be-19's flops
read 429.5 to 588.7 ps (159.2 ps, against 151.6 in the final database), with
``u_lsu.miss_va[12]`` the earliest and ``u_issue.op_p1`` the latest, as in
the final database; be-18's read 94.3 ps.

4 The balance at global route
=============================

``flow/scripts/clock_balance.tcl`` runs in the global-route stage's hook
after the stage's repair and before the port-register step, with the
global route's parasitics. In at most three rounds, each closed by an
incremental route and new estimates, it compares each group with the mean
of all ``clk`` flops at SS:

- a clock gate whose flops are more than 30 ps late on average takes its
  clock from one level up (the input net of the buffer that drives it,
  where a buffer drives that net too), when that brings the offset nearer
  zero; so does a leaf buffer whose flops are more than 30 ps late. No
  sink crosses a clock gate, and at most four pins join one net in a
  round;
- a clock gate or leaf more than 30 ps early, and a flop more than 30 ps
  early on a net that also drives buffers, is put behind BUFx2 delay
  buffers, one for each 25 ps beyond 10 ps, three at most, as the
  port-register step does;
- a buffer whose loads have all moved up is removed;
- port registers, and any gate or leaf that clocks one, are left to the
  port-register step.

The tree stage's balance only counts late leaves, because in trial t2 late
leaves hung one level up at the tree stage came out later still in each
round (specification, section 12). Here each round is judged with the
global route's parasitics, and in both trials below the latest flop came
earlier in each round (588.7, 572.3, 552.6 and 544.5 ps in clk-1; 604.3,
564.5, 526.6 and 524.0 ps in clk-2).

Two OpenROAD matters shaped it. A pin moved in the database leaves the
estimator's set of stale nets full, and the next resizer command stopped on
EST-0104 (inconsistent parasitics state), even after an estimate from the
global route; one from placement first empties it, as sessions on copies of
be-19's global-route database showed (a pin moved, and a trunk buffer
removed, then ``repair_timing`` ran). The delay buffers therefore go in
first in each round, by the resizer, and the pins move after them.

Trial clk-1: the balance alone, in a session on be-19's global-route
database (after its port-register step), routed globally again, with the
committed script:

======= ====================== ===== ======= ====== ======
Round   Flops at SS (ps)       Moves Delays  Late   Spread
                                             left
======= ====================== ===== ======= ====== ======
1       429.5 to 588.7         12    2       14     159.2
2       452.4 to 572.3         9     1       7      119.9
3       473.2 to 552.6         15    1       2      79.4
after   474.2 to 544.5                              70.3
======= ====================== ===== ======= ====== ======

36 pins moved up, 7 delay buffers went in and 9 idle buffers were removed.
The first round moved the clock gates of ``u_issue`` (expected -29.6 ps
from its late offset) and of three warp filter registers, and eight
leaves. Setup then read -57.8 ps at SS and hold -16.4 ps at FF, which the
stage's repair after the balance mends. The same session with the script
as trial clk-2 ran it, before two of its loops were folded into one
procedure, printed the same lines.

4.1 Trial clk-2: the global-route stage
---------------------------------------

Trial clk-2 ran the global-route stage itself (``do-5_1_grt``, 4 threads)
with the balance, on a copy of be-19's tree database and of its earlier
stages' folders, in a folder of its own. The stage took 15 min 47 s and
2.9 GB. The balance's rounds, before the port-register step:

======= ====================== ===== ======= ======
Round   Flops at SS (ps)       Moves Delays  Spread
======= ====================== ===== ======= ======
1       426.3 to 604.3         31    7       178.0
2       443.2 to 564.5         19    6       121.3
3       456.9 to 526.6         7     0       69.7
after   456.9 to 524.0                       67.1
======= ====================== ===== ======= ======

57 pins moved up, 20 delay buffers went in, and 26 buffers whose loads had
all moved were removed. Late groups that no move could help were left:
ten in the first round, four in the second and none in the third. The port-register step then added no buffer, and the
stage's repair ran after the balance. The stage's figures against be-19's
own global-route stage (its hook's reports):

======================================== =========== ===========
Figure (global route)                    be-19       clk-2
======================================== =========== ===========
Flop arrival at SS (ps)                  426.3 to    456.9 to
                                         604.3       524.0
Flop arrival spread at SS (ps)           178.0       67.1
Flop arrival spread at FF (ps)           121.4       57.5
Macro group spread at SS (ps)            34.3        19.0
Port-register group spread at SS (ps)    57.9        50.4
Port-register skew at SS (ps)            29.5        29.5
Setup WNS at SS (ps)                     +17.1       +17.9
Hold WNS at FF (ps)                      +11.0       +11.0
Cells                                    55,136      55,246
Cell area (um2)                          9,686.9     9,693.7
Hold buffers                             1,850       1,969
======================================== =========== ===========

The stage's own figures read the clock at the end of the hook, before the
detailed route; section 3 gives how the global route's parasitics compare
with the final database's. The repair after the balance added 119 hold
buffers, and the stage's cell area rose by 6.8 um2 (0.07%), which takes the
cell-area figure that ``signoff/pending`` lists further from its goal.

Trial clk-3 ran the same stage at 7eb6bd8 with the flow's own 8 threads
(``NUM_CORES`` of ``flow/config.mk``; clk-2 ran with 4), in a fresh copy of
the same folders. Its balance printed the same lines, and the stage gave
the same figures (setup +17.9 ps, hold +11.0 ps, 55,246 cells, spread
67.1 ps) in 13 min 59 s, but its database's bytes differ from clk-2's. It
was not routed.

4.2 Trial clk-2 routed
----------------------

The same folder then ran, as the Makefile's recipes do, the detailed route
(13 threads, jemalloc), the fill, the ECO stage (``route_eco.tcl``) and the
final stage, and ``make clock_report TREE_STAGE=6_final`` with the final
SPEF:

- detailed route: 27,454, 4,501, 3,579, 226, 18, 2, 2 and 0 violations in
  1 h 31 min, 23.9 GB (be-19: 27,261 to 0 in the same eight passes,
  1 h 30 min);
- ECO stage: 4,522 cells from SL to L and 15,554 from L to R for leakage,
  12 setup swaps to SL with no endpoint left short, and 5 hold swaps to a
  slower flavour, which left two scan-input endpoints at +9.5 and +9.6 ps
  (below the 10 ps margin, above zero), so no hold buffer and no new
  route;
- final stage: setup +5.7 ps at SS, hold +9.5 ps at FF (be-19 +5.1 and
  +2.5), 55,246 cells, 9,693.7 um2 (be-19 55,136 and 9,686.9), 1,969 hold
  buffers, SLVT 2.2%, port-register skew 31.3 ps at SS (be-19 34.2).

======================================== =========== =========== ===========
Figure (final database, SS)              be-18       be-19       clk-2
======================================== =========== =========== ===========
Flop arrival, earliest (ps)              380.8       380.1       388.5
Flop arrival, latest (ps)                504.4       531.7       475.1
Flop arrival spread (ps)                 123.7       151.6       86.6
Mean flop arrival (ps)                   421.5       437.9       434.6
Macro group spread (ps)                  72.4        47.1        31.7
Port-register group spread (ps)          69.2        65.0        60.1
======================================== =========== =========== ===========

The latest flop of clk-2 is ``u_way4k_2.parity_error`` (475.1 ps), the far
flop of section 5; the next latest are ``u_l0.entry_nru`` at 469.1 to
469.6 ps. The earliest are the flops behind warp 15's filter gate
(388.5 ps, -42.1 ps from the mean on average), a gate that the balance
moved up with -15.7 ps expected, so the global route's estimate gave less
than the move took. The latest group is warp 26's filter gate, +29.8 ps.

4.3 Sign-off checks of clk-2's final database
---------------------------------------------

``signoff run signoff/kildare_tlb.toml --only
parasitics,slack,clocks,electrical`` read clk-2's final database (a copy of
the tree with ``build/kildare_tlb`` pointing at the trial's folder), and
ended in SIGNOFF PARTIAL with all four checks passed:

======================================== =========== ===========
Figure (sign-off)                        be-19       clk-2
======================================== =========== ===========
Setup WNS at SS, func (ps)               +5.06       +5.69
Hold WNS at FF, func (ps)                +10.2       +9.57
Hold WNS at SS / TT, func (ps)           +28.2 /     +15.2 /
                                         +15.8       +13.2
Clock skew of ``clk`` at SS (ps)         151.6       86.6
Clock latency of ``clk`` at SS (ps)      437.9       434.6
Port-register skew at SS (ps)            34.2        31.3
Clock slew at TT (ps)                    58.8        58.76
======================================== =========== ===========

The worst clock slew is at the same pin as in be-19
(``u_way4k_2.parity_error``), on the same leaf, which the balance does not
touch. The other sign-off checks did not run on clk-2.

5 The clock slew of be-19
=========================

Sign-off's worst clock slew of be-19 at TT is 58.8 ps, at
``u_way4k_2.parity_error``'s clock pin (limit 60 ps; be-18 41.9 ps). That
flop stands 37 um west of the BUFx24 that drives its leaf
(``clkbuf_2_1__f_u_way4k_2.result_clk``), whose other seven sinks lie
within 6 um of it, so that the leaf's box has a half-perimeter of 49 um.
The tree stage's leaf slew bound cuts a leaf only where its estimated
slew at SS exceeds 35 ps, and it did not cut this one. The global route's
estimate reads other leaves as the worst (86.6 ps at TT on
``u_lsu.g_warp[25]``'s filter flops, which sign-off did not list), so the
balance of section 4 does not judge slew. The slew was not mended.

6 What was not done
===================

- Trials clk-1 and clk-2 ran on copies of be-19's databases, and clk-2's
  routed database had only the four sign-off checks of section 4.3. The
  layout from an empty build folder with the balance is run be-20
  (``release_1_1_layout.rst``).
- The balance has no test of its own beyond these trials, and a wrong
  move would show only in the clock figures and in sign-off's timing and
  clock checks of a layout.
- The offsets by clock gate and their correlations were computed from the
  sessions' arrivals by a script outside the tree.
