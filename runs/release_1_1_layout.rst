==========================================================
Release 1.1 from an empty build folder: run be-20
==========================================================

Run be-20 builds release 1.1 from one ``make signoff`` in an empty build
folder: the frozen block of the RTL with the repairs of release 1.0 and the
sharing rule of free miss queue entries, with the ``clk`` balance at global
route (``flow/scripts/clock_balance.tcl``), and the ECO level on its final
database. The record gives:

- the run and its stages;
- the frozen level's figures against be-19's and trial clk-2's;
- the clock figures of be-18, be-19 and be-20 side by side, and the cause
  of be-19's rise;
- the frozen level's sign-off;
- the ECO level, which was not built, and its route followed further;
- what failed or was not checked.

1 The run
=========

``make signoff ROUTE_CORES=13 ECO_CORES=13`` was started at 06:47 UTC in a
clean clone of commit 6ebefb3 with an empty build folder. The frozen block
was final at 09:00 UTC, after 2 h 13 min without a stop.
``signoff_frozen`` and ``signoff_eco`` then ran side by side, the ECO route
and each sign-off run taking the memory lock in turn. The ECO level was
stopped in its route (section 5), and the frozen level's record run,
release run and project checks ended at 09:54 UTC.

==================== =========== ===========================================
Stage                Time        Notes
==================== =========== ===========================================
Synthesis            2 min       50,083 cells
Floorplan, placement 5 min
Clock tree           9 min       tree, port-register balance, repair;
                                 54,513 cells, as be-19
Global route         13 min      ``clk`` balance in three rounds, repair,
                                 no overflow
Detailed route       1 h 27 min  27,511, 4,546, 3,350, 128, 10 and 0
                                 violations; 24.5 GB
ECO stage            13 min      leakage recovery, 12 setup swaps, 3 hold
                                 swaps, no hold buffer, so no new route
Final stage          4 min       reports, SPEF, GDS
==================== =========== ===========================================

The RTL and the scripts of every stage before the global route are those
of be-19, and the tree stage gave be-19's figures (54,513 cells, setup
-7.9 ps at SS, hold +7.8 ps at FF). The global-route stage's balance printed
trial clk-2's rounds line for line (``runs/clock_spread.rst``, section 4.1):
178.0, 121.3 and 69.7 ps, 67.1 ps after the third, with 57 pins moved up
and 26 idle buffers removed. The detailed route's passes differ from
clk-2's (27,454 violations after the first pass, eight passes, 1 h 31 min),
since the global route's database is not the same byte for byte (trial
clk-3 showed this with the flow's 8 threads).

2 The frozen level
==================

The flow's figures at each stage (its hook reports: the flow's SDC with
scan_enable free, global-route parasitics at global route and the flow's
extraction after the detailed route), against be-19's and trial clk-2's:

======================================= =========== =========== ===========
Figure                                  be-19       clk-2       be-20
======================================= =========== =========== ===========
Global route: setup WNS at SS (ps)      +17.1       +17.9       +17.9
Global route: hold WNS at FF (ps)       +11.0       +11.0       +11.0
Global route: flop arrival spread at SS 178.0       67.1        67.1
(ps)
Detailed route: setup WNS at SS (ps)    -12.2       -6.4        -5.0
Detailed route: hold WNS at FF (ps)     -0.6        +1.0        +0.7
Final: setup WNS at SS (ps)             +5.1        +5.7        +6.4
Final: hold WNS at FF (ps)              +2.5        +9.5        +9.3
Cells                                   55,136      55,246      55,246
Cell area (um2)                         9,686.9     9,693.7     9,693.7
Hold buffers                            1,850       1,969       1,969
SLVT share (final)                      2.5%        2.2%        2.2%
======================================= =========== =========== ===========

The ECO stage swapped 4,535 cells from SLVT to LVT and 15,539 from LVT to
RVT for leakage, 12 cells to SLVT on setup paths with no endpoint left
short, and 3 cells to a slower flavour for hold. Two scan-input endpoints
stayed below the stage's 10 ps margin, at +9.3 and +10.0 ps, with no
slower flavour left on their paths, so the stage added no hold buffer and
routed nothing.

3 Clock figures
===============

``make clock_report TREE_STAGE=6_final TREE_SPEF=...`` read be-20's final
database with its SPEF, as it read be-18's and be-19's
(``runs/clock_spread.rst``, section 1). The sign-off figures come from each
run's record run.

======================================== =========== =========== ===========
Figure (SS unless named)                 be-18       be-19       be-20
======================================== =========== =========== ===========
``clk`` flops                            12,221      12,296      12,296
Flop arrival, earliest (ps)              380.8       380.1       389.4
Flop arrival, latest (ps)                504.4       531.7       476.6
Flop arrival spread (ps)                 123.7       151.6       87.2
Macro group spread (ps)                  72.4        47.1        32.4
Port-register group spread (ps)          69.2        65.0        60.5
Sign-off clock skew of ``clk`` (ps)      123.7       151.6       87.2
Sign-off clock latency of ``clk`` (ps)   421.5       437.9       435.6
Sign-off port-register skew (ps)         45.3        34.2        32.3
Sign-off clock slew at TT (ps)           41.9        58.8        59.85
======================================== =========== =========== ===========

The cause of be-19's rise (``runs/clock_spread.rst``, sections 2 and 3):
three gated trees came out late, the clock gates of the P1 and P2 operand
registers (+50.9 and +41.4 ps from the mean of all ``clk`` flops) and of
warp 29's filter register (+78.4 ps), and the tree builder hung one flop,
``u_lsu.miss_va[12]``, on a trunk net, 22.9 ps before the next. The tree
stage's balance judges by placement estimates, which rank the clock gates'
groups poorly (correlation 0.69 with the final offsets, against 0.92 for
the global route's), counts late leaves without moving them, and never
sees a flop on a trunk net. The balance at global route mends this by the
global route's parasitics.

In be-20 no clock gate's group lies more than 30.5 ps after the mean; the
P1 and P2 operand registers' groups are no longer among the six latest.
The latest and earliest groups of the final database:

============================================= ========== ==========
Group                                         Flops      be-20 (ps)
============================================= ========== ==========
``u_lsu.g_warp[26].u_filter_gate``            47         +30.5
``u_miss_queue.g_entry[9].u_gate``            50         +25.4
``u_way4k_2.u_result_gate``                   35         +24.3
``u_lsu.g_input[1].u_gate``                   57         -26.8
``u_tex.g_warp[28].u_park_gate``              52         -27.8
``u_tex.g_warp[19].u_park_gate``              52         -28.1
``u_lsu.g_warp[15].u_filter_gate``            47         -41.2
ungated                                       1,121      +17.7
============================================= ========== ==========

The earliest flops are those behind warp 15's filter gate (389.4 ps). The
balance moved that gate up one level in its first round (+11.5 ps
expected) and behind a delay buffer in its third (-19.4 ps expected); the
routed database places its flops 41.2 ps before the mean. The latest flop
is ``u_way4k_2.parity_error`` (476.6 ps), the far flop of the clock slew
below; the next latest are ``u_l0.entry_nru`` at 469.7 to 470.3 ps.

The flop arrival spread of 87.2 ps is within be-18's 123.7 ps, but above
release 1.1's target of at most 75 ps.

The clock slew at TT is 59.85 ps against the limit of 60 (58.76 ps in
clk-2), at the same pin as in be-19 and clk-2: ``u_way4k_2.parity_error``,
37 um from its leaf's BUFx24, a leaf that the tree stage's slew bound did
not cut. It passes by 0.15 ps and is not mended.

The final database also holds two BUFx8 leaf buffers that drive nothing,
``clkbuf_leaf_38_clk`` and ``clkbuf_leaf_40_clk``. ``make clock_report``
lists them as dummy loads in be-19's tree, global-route and final
databases too, and in none of be-18's. The tree stage's log gives the
cause. Its slew bound cut each of these leaves, of four sinks, into four
and three groups, the leaf buffer keeping one clock gate. Its port-register
step then moved that gate, which clocks 75 and 39 late port registers, to
a copy of the leaf buffer one level up (``clknet_port_4`` and
``clknet_port_2``), and it does not remove a leaf buffer that it leaves
without a load. The balance at global route removes only the buffers that
it empties itself. The two buffers are 0.17 um2 of cell area each and
have no parasitics in the hand-off SPEF; they are not mended.

4 The frozen level's sign-off
=============================

The record run (``signoff run --record signoff/kildare_tlb.toml``) took
9 min 41 s and ended in SIGNOFF OPEN: 25 checks passed; open are gatesim
(22 of 24 items: the ``tool:`` rows of ``scenarios`` on the synthesized and
final netlists) and goals (the cell area, 9,693.7 um2 against at most
9,400); lock, frozen, antenna, rebuilt, levels, faults and record were not
applicable. Its figures:

======================================== ==========================
Figure                                   be-20
======================================== ==========================
Setup WNS, func, SS / TT / FF (ps)       +6.37 / +163.9 / +237.9
Hold WNS, func, SS / TT / FF (ps)        +17.2 / +13.5 / +9.25
Setup WNS, shift, SS (ns)                +4.88
Clock latency of ``clk``, SS / TT / FF   435.6 / 323.7 / 264.8
(ps)
Clock latency of ``cfg_clk``, SS / TT /  170.4 / 123.1 / 97.1
FF (ps)
Port-register skew of ``clk``, SS / TT / 32.3 / 23.4 / 22.1
FF (ps)
Port-register skew of ``cfg_clk``, SS /  2.4 / 3.9 / 4.4
TT / FF (ps)
Power at SS on the workload (mW)         66.03 (macros 58.19)
IR drop                                  0.92% (5.8 mV)
Cells, cell area                         55,246, 9,693.67 um2
Wire length                              574,304 um
DRC, routing                             0 errors, 0 violations, 0
                                         shorts, 0 opens
======================================== ==========================

The release run (``signoff run --release``) ended in SIGNOFF FAIL, as it
must while items are open: 26 checks passed, gatesim and goals failed, and
the record check found the figures equal to the record run's. All 13
project checks then passed: ``check_floorplan``, ``check_routed``,
``check_scan`` (8 chains, 12,352 flops), ``check_x``, ``check_vt`` (SLVT
2.2%), ``check_reset_outputs`` and ``check_views``, each with its
``_bad`` target seeing its check fail where it has one.

5 The ECO level
===============

Inside ``make signoff`` the ECO level synthesised the patched RTL and made
its change on a copy of the final database, which ended at 09:05 UTC. The
change
used 737 nets (be-19: 725), and its placement estimate read setup
-103.0 ps at SS and hold -38.7 ps at FF, with 12 hold buffers ahead of new
cells; cell area 9,712.2 um2 against 9,693.7 um2 frozen (+0.19%). The
frozen cells that it removed are the 136 that ``signoff/kildare_tlb_eco.toml``
names for be-19 (``5_4_eco_frozen.toml``, compared name for name).

Its first route round routed the 737 nets beside 38,309 fixed neighbours,
with 17,149 nets held; it began at 09:12 UTC, once the frozen record run
had left the memory lock. In its first pass the router stopped on
``u_tex.g_warp[31].filter_vpn_q[33]``'s scan-enable pin without an access
point (DRT-1231), the same pin as in be-19's first round, and started
again with that net routed. The ECO route was stopped by hand at 09:30
UTC, 19 min after it began, in the first pass of that second start. By the pace of
be-18's level (first round 80 min, the route 2 h 24 min) and be-19's
first round (two such starts, passes of 16 to 21 min), the level's route,
GDS, views and two sign-off runs would have taken until about 13:00 UTC,
and the memory lock held the frozen level's release run and project
checks behind the route. The stop let those run.

A probe on a copy of the ECO's database (the route's hold step, then the
router's pin access alone, on two threads, 11 min) found 1,008 pins
without a preferred access point, all of them macro pins, and neither of
the two scan-enable pins on which be-19's and be-20's routes stopped. Pin
access before the route therefore does not foretell those stops.

5.1 The ECO route followed further
----------------------------------

``make signoff_eco ECO_CORES=13`` was started again by hand in the same
folder at 09:56 UTC at 6ebefb3, with nothing else of size running, to
follow the route further. It could not have ended in the time that the run
had; it was stopped by hand at 11:47 UTC. Its netlist change gave the same
figures as above (737 nets, 12 hold buffers, +0.19%).

================== ============================================================
Step               Result
================== ============================================================
Round 1, 737 nets  The router stopped once on the same scan-enable pin and
beside 38,309      started again with its net routed; it did not stop on
fixed              ``u_way4k_0.ppn[17]``'s, as be-19's did. Then 7,096,
                   3,391, 3,246 and, after ten passes, 2,944 violations
                   (be-18: 4,496, 577 and, after ten, 157), 59 min for the
                   ten passes at up to 31.8 GB
Round 2, 1,789     The 1,659 nets named in round 1's violations got new
nets beside 52,869 guides. The first pass read 15,929 violations (21 min),
fixed              and the route was stopped
================== ============================================================

Round 1's last violations were 1,619 shorts, 905 end-of-line keep-outs
and 420 others, on M2 (972), M4 (820), M6 (512) and the rest. 1,034 of
them lie in one window, x 100 to 120 um and y 0 to 40 um, among the
texture port's park-gate enables and park clocks. That window holds 142
of the change's 273 new cells. be-18's change put 128 of its 254 new
cells in the same window, and the standard-cell area of the window after
the change is about the same in both (436 um2 in be-20, 455 um2 in be-18,
of 800 um2). Why be-20's route leaves ten times as many violations there,
and why round 2 diverges, was not traced. Until it is, the ECO level's
route on this RTL's layout is not expected to converge in its five rounds.

6 What failed or was not checked
================================

- The ECO level was not built, so release 1.1 has no signed-off ECO
  database. Its route on be-20's database did not converge where it was
  followed: 2,944 violations after round 1, 15,929 after round 2's first
  pass (section 5.1).
- The frozen level is SIGNOFF OPEN on the cell-area goal (9,693.67 um2
  against 9,400) and on the gate-level ``scenarios`` runs, whose fault lies
  in signoff's netlist simulation (``signoff/pending``).
- Release 1.1's clock target for the flop arrival spread (at most 75 ps)
  and the port-register group's target (release 1.0's 38.7 ps) are missed
  (87.2 and 60.5 ps).
- The clock slew at TT passes by 0.15 ps (59.85 ps at
  ``u_way4k_2.parity_error``), and the frozen ECO stage left two scan-input
  hold endpoints below its 10 ps margin (+9.25 ps at FF in sign-off).
- The two idle leaf buffers of section 3 are not removed.
- The pin-access probe of section 5 and the counts of new cells and cell
  area in section 5.1's window ran by hand with scripts outside the tree.
