Run be-21: the ECO level's route on the whole design
====================================================

Run be-21 built the frozen level of release 1.1 again and routed the ECO
level's change on it with the route of a9a7cfe, whose first round routes
every signal net again on its guides. It is the first ECO route on this
RTL's layout that was followed past its first round.

1 What was run
==============

``make final ROUTE_CORES=13 ECO_CORES=13`` ran at 61b214a in a clean clone
from an empty build folder at 22:09 UTC, with nothing else of size beside
it. 61b214a changes no input of a frozen stage after 6ebefb3, be-20's
commit. The clone was then moved to a9a7cfe, which changes only the ECO
level's scripts, the ``parity eco`` settings, ``make``'s ECO variables and
the ECO level's sign-off configuration, and ``make eco_synth`` and ``make
eco_parity ECO_CORES=15`` ran by hand in the same folder. No sign-off run
was made of either level.

2 The frozen level
==================

The frozen stages repeated be-20's up to the global route: 50,083 cells at
synthesis, 54,513 after the tree (setup -7.9 ps at SS, hold +7.8 ps at
FF), and the ``clk`` balance's 67.1 ps at global route. The detailed route
differed from be-20's, as clk-2's had (``runs/release_1_1_layout.rst``,
section 1), since the global route's database is not the same byte for
byte. It repeated clk-2's passes instead. The flow's figures of the two
final databases are compared in the following table.

======================================== ================ ================
Figure (flow's extraction)               be-20            be-21
======================================== ================ ================
Detailed route, violations by pass       27,511, 4,546,   27,454, 4,501,
                                         3,350, 128, 10,  3,579, 226, 18,
                                         0                2, 2, 0
Detailed route, time                     1 h 27 min       2 h 9 min
ECO stage swaps (setup, hold)            12, 3            12, 5
Setup WNS at SS                          +6.4 ps          +5.7 ps
Hold WNS at FF                           +9.3 ps          +9.5 ps
Cells, cell area                         55,246,          55,246,
                                         9,693.67 um2     9,693.7 um2
======================================== ================ ================

be-21's stages took longer than be-20's. Its tree and global-route stages
(13 and 19 min) had ``signoff``'s gate-level run and the ECO level's
synthesis beside them, and its detailed route ran alone and took 2 h 9 min,
against clk-2's 1 h 31 min for the same passes. The cause was not traced.
The final database was written at 01:31 UTC.

3 The ECO level's change
========================

``eco_parity.tcl`` gave be-20's figures within a few cells: 136 frozen
cells removed (the list in ``signoff/kildare_tlb_eco.toml``, name for
name), 8 spare gates used, 261 new cells and 10 hold buffers, 735 nets
routed again (be-20: 737), setup -103.0 ps at SS and hold -38.7 ps at FF on
placement estimates, and 9,712.07 um2 of cell area (+0.19%).

4 Why be-20's route did not converge
====================================

The refetch mark of the change loads the 64 ``park_force_l1`` registers of
both ports, which placement put at x 110 to 129 um, y 2 to 29 um. Each
register's new OAI222 gate reads its warp's park-gate enable, whose clock
gates lie 70 to 90 um to the west (x 28 to 48 um). ``eco::settle`` puts a
new gate at the middle of the cells that it connects, so the marks'
gates, decoders and the P1 mux's gates gather beside those registers. A
probe of be-21's database before and after the change (an OpenROAD script
run by hand outside the tree) measured the window x 100 to 120 um, y 0 to
40 um against three windows of the same size, as the following table
shows.

============================= ============ ============ ============ ============
Window (20 x 40 um)           x 100-120,   x 140-160,   x 60-80,     x 100-120,
                              y 0-40       y 0-40       y 0-40       y 50-90
============================= ============ ============ ============ ============
New cells (area)              142          7 (0.6 um2)  0            0
                              (20.1 um2)
Cell area after the change    54%          57%          67%          37%
Signal pins per um2           15.6         14.8         13.1         8.9
Changed nets with a guide     446 of 735   60           39           17
in the window
Frozen nets with a wire in    3,710        4,136        3,315        2,513
the window
Frozen wire, share of the M2, 21, 31,      25, 38,      20, 42,      14, 27,
M3, M4 tracks (%)             44           58           55           34
============================= ============ ============ ============ ============

The window is no fuller than its neighbours in cells or frozen wire, but
446 of the change's 735 nets, 61%, have guides in it, against 17 to 60 in
the other windows. The first round of be-20's route routed those nets
beside every frozen net with a wire within 1 um of their guides, which in
that window is nearly every one of its 3,710 frozen nets, fixed so that the
router could not move them. The router's passes then ended with 1,034
violations there, most of them shorts and end-of-line keep-outs on M2 and
M4, where the new gates' pins must be reached between fixed wires. Round 2
gave the 1,659 nets named in round 1's violations new guides and routed
them beside 52,869 fixed nets, more than before, and read 15,929
violations after its first pass.

be-18's change put 128 of its 254 new cells in the same window, and its
first round ended at 157 violations. be-18's database no longer exists, so
its window could not be probed; the difference between the two layouts
beneath the change (the sharing rule's logic in the ports and the ``clk``
balance's buffers) was not measured.

5 The mend
==========

The route of a9a7cfe (``flow/scripts/eco_route.tcl``, ``eco_route.sh``)
takes the fixed wires out of the first round:

- The first round routes the whole design again. Every signal net loses
  its wire and keeps its guides (the frozen global route's, or the
  incremental route's for the 735 changed nets), and the router runs the
  route stage's 16 passes with no net fixed or held, as the frozen route
  did on the same placement less the change.
- Every later round also routes each neighbour with a wire within 2 um of
  the routed nets' guides, on its own guides (``ECO_PARITY_ROUTE_RIP``),
  and fixes only the nets beyond them.
- The router's checker, which runs after a later round that the router
  leaves clean, counts only violations between a routed net and a held
  one. On the route stage's own result of the flow's small example design
  (gcd) the checker reported five violations (corner spacing, spacing and
  end-of-line keep-out) on wires that the router had passed.
- After the setup swaps, the cells of endpoints below the hold margin at
  FF go one flavour slower, frozen cells included (``eco::swap_hold``),
  since the whole route draws every frozen wire again and the hold
  buffers of the timing step serve only paths through new cells.

Both route modes ran end to end through ``eco_route.sh`` on the example
design before this run, with ten of its 431 nets unwired: the whole route
went from 63 to 0 violations in four passes, and the later-round mode routed
406 neighbours with the ten nets and ended clean.

6 The ECO level's route in be-21
================================

The first round began at 01:36 UTC with 56,193 nets routed on their guides
on 15 threads, and converged as the frozen route had on the same placement
less the change. The router's counts after each pass are compared with
be-21's frozen route in the following table.

===================== ================================== ==================================
Pass                  ECO level, whole first round       Frozen route (be-21)
===================== ================================== ==================================
1 to 4                28,506, 5,023, 3,875, 148          27,454, 4,501, 3,579, 226
5 to 8                15, 5, 5, and 3 at 80% of pass 8   18, 2, 2, 0
Time to the point     2 h 7 min (to 03:43 UTC)           2 h 9 min (whole route)
Memory in use         up to 29.7 GB (machine)            23.9 GB peak (router)
===================== ================================== ==================================

Its first pass ended at 02:04 UTC, its fourth at about 03:20. The run was
stopped by hand at 03:43 UTC, 80% into the eighth pass with 3 violations,
so that this record could land within the session. Against be-20's first
round with fixed neighbours (2,944 after ten passes, 1,034 of them in the
window of section 4), the whole route came within 5 violations of clean in
six passes. The round's end, the timing steps, the later rounds with their
neighbours, the setup and hold swaps, the GDS, the views and both sign-off
runs of the ECO level did not run.

7 What failed or was not checked
================================

- No sign-off run was made of either level of be-21. Its frozen level's
  figures are the flow's.
- The ECO level's route was stopped before its first round ended, so
  neither the clean end of the whole route nor the later rounds with
  neighbours (``ECO_PARITY_ROUTE_RIP``) nor the hold swaps
  (``eco::swap_hold``) have run on this design. The later-round mode and
  the hold swaps ran only on the example design, where no cell had a
  slower flavour, so no hold swap was made there.
- The frozen block took 3 h 22 min here and the ECO level's first round
  more than 2 h, so one clean ``make signoff`` of both levels, with the
  timing steps, GDS, views and four sign-off runs after them, does not fit
  into one session of this machine unless the build folder is kept.
- The comparison with be-18's layout beneath the change (section 4) was
  not made.
- The window probe and its figures ran by hand, outside the tree.
- ``signoff run signoff/kildare_tlb.toml --only gatesim`` on be-21's
  synthesized netlist, with signoff 1.6d, read the gate-level ``scenarios``
  fault again (lsu_req_ready, tex_req_ready and mmu_fill_ready still high
  right after rst_n fell in test mode, cycle 18230), so the ``tool:`` rows
  of ``signoff/pending`` stay.
