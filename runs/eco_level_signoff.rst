Run be-23: the ECO level on the mended power grid
=================================================

Run be-23 built release 1.1's ECO level for the first time on a frozen
database of this RTL with the mended M8 straps, be-22's, and ran the
sign-off and the project checks of both levels. It began as one ``make
signoff`` at fa6b1fa in be-22's folder; the ECO route's second pass and
the steps after it ran by hand at ad6d8b1, which changes only the ECO
route's passes (section 4).

1 What was run
==============

be-22's clone (``make final ROUTE_CORES=14`` of fab819a, then ``make
signoff_frozen`` at 516ac24, ``runs/supply_grid_drc.rst``) was moved to
fa6b1fa, which changes no input of a frozen stage after fab819a, and
``make signoff`` was started in it at 02:04 UTC with nothing else running.
Every stage stamp (the content hash of a stage's inputs) was unchanged, so
``make final`` rebuilt nothing. ``make signoff`` then removed the ECO
level's folders and every earlier sign-off run and went on side by side:

- frozen level: the views (02:04 to 02:07), the record run (02:07 to
  02:21), then the release run, which waited for the memory lock that the
  ECO route held;
- ECO level: ``eco_synth`` and ``eco_parity.tcl`` (02:05 to 02:11), then
  the route (``eco_route.sh``) on 14 threads from 02:21.

At 04:49 the ECO route's second pass was stopped, and ``make signoff``
with it, before the frozen release run and the frozen project checks had
run (section 4). Started again, ``make signoff`` would have built the ECO
level afresh, so at ad6d8b1 the rest ran by hand in the same folder, each
step with the command that ``make signoff`` gives it:

- the frozen level's 15 project checks (04:52 to 05:07);
- the ECO route from the second pass on, as ``eco_route.sh`` of ad6d8b1
  runs it, with the timing step's result of the stopped run as its input;
- ``make eco_gds`` (06:38 to 06:43), then the ECO level's record run
  (06:43 to 06:57) with four of its nine project checks beside it and
  three after it; ``make write_views WORK=build/kildare_tlb_eco`` with the
  other two, ``check_views`` and ``check_views_bad``, beside the record
  run; the ECO level's release run from 07:00, and the frozen level's
  release run after that one's drc check, since the sign-off's drc had
  disturbed KLayout runs beside it before.


2 The frozen level
==================

The frozen database is be-22's. The record run ended in SIGNOFF OPEN, 25
checks passed, open on gatesim (22 of 24 items, the ``tool:`` rows of
``signoff/pending``: the ``scenarios`` test at both netlists, cycle 18230,
lsu_req_ready, tex_req_ready and mmu_fill_ready still high right after
rst_n fell in test mode) and on the cell-area goal (9,693.7 um2 against
9,400). It wrote be-22's 18 figures to ``runs/signoff.csv`` unchanged. The
release run at ad6d8b1 (07:14 to 07:34) ended in SIGNOFF FAIL, 26 checks
passed, gatesim and goals failed, as be-22's had. The 15 project checks at
ad6d8b1 all passed, each bad case failing for its own reason,
``check_supply_drc`` among them.

3 The ECO level's change
========================

``eco_parity.tcl`` made the change on a copy of be-22's final database as
it had on be-20's and be-21's:

- 136 frozen cells left without a load and removed, the list of
  ``signoff/kildare_tlb_eco.toml`` name for name (compared with the
  ``5_4_eco_frozen.toml`` that it writes);
- 8 spare gates used, 261 new cells, 3 of them resized, and 12 hold buffers
  ahead of new cells;
- setup -103.0 ps at SS and hold -38.7 ps at FF on placement estimates;
- 9,712.2 um2 of cell area against 9,693.7 um2 frozen (+0.19%);
- 737 nets routed again, each with new guides.

4 The ECO level's route
=======================

``eco_route.sh`` of fa6b1fa routed the change in passes of rounds, with
two timing steps. Its first round routes every signal net again on its
guides (``ECO_PARITY_ROUTE_WHOLE``), and later rounds, as fa6b1fa made
them, route the nets without a wire and every neighbour with a wire within
2 um of their guides, beside the other nets fixed or held.

- Pass 1, round 1 (whole route, 56,195 nets, 02:21 to 03:59 UTC): the
  router's counts after its nine passes were 28,285, 4,743, 3,814, 303, 8,
  3, 3, 2 and 0, as be-21's whole round had gone (28,506, 5,023, 3,875,
  148, 15, 5, 5 and 3 when it was stopped in its eighth pass) and as
  be-22's frozen route had gone on the same placement less the change
  (27,511, 4,546, 3,350, 128, 10, 0). Router peak 29.3 GB.
- Timing step 1, on the extracted database: setup -115.5 ps at SS (TNS
  -3,238.9 ps), hold +9.2 ps at FF. It put 6 isolation buffers on frozen
  nets ahead of new cells, resized 3 new cells, changed 14 cells for slew
  (13 buffers ahead of new loads, nine of them on warps' park-gate
  enables, and one NAND3 moved to LVT) and added no hold buffer; 53
  nets were to be routed again.
- Pass 2, round 1 (the 53 nets and their 19,234 neighbours within 2 um,
  19,287 nets routed beside 35,682 fixed and 1,245 held, from 04:02): the
  router stopped at once on a pin without an access point
  (``u_tex.g_warp[31].filter_vpn_q[33]/SE``, DRT-1231), whose net lost its
  wire too, and started again at 04:22. After its first pass it read
  36,739 violations, more than the whole route's 28,285 after its first
  pass (router peak 29.0 GB). For 53 nets the round routed a third of
  the design's nets again, between fixed wires that the router cannot
  move, as be-20's first round had been (``runs/eco_whole_route.rst``,
  section 4); which of the
  53 nets' guides brought most of the 19,234 neighbours was not measured.
  Its first pass took 27 minutes, about as long as the whole route's,
  and with two timing steps a second timing step and a third pass would
  have followed. It was stopped at 04:49.

ad6d8b1 makes the first round of every pass a whole route and takes the
timing steps from two to one (``ECO_PARITY_TIMING_STEPS``): each timing
step's changes then cost one whole route, and the setup and hold swaps
after the last pass change no wire. The route's second pass ran by hand
from the timing step's result with ``eco_route.sh``'s commands of
ad6d8b1.

- Pass 2, round 1 (whole route of ad6d8b1, 56,214 nets, 04:51 to 06:31
  UTC): 28,743, 4,736, 3,789, 170, 13, 2 and 0 violations in seven passes.
  The route ended clean in its first round, so no later round ran.

The ECO route's violations by round are therefore:

============================== ========================================= ==========
Round                          Router's violations after each pass       Time
============================== ========================================= ==========
Pass 1, round 1 (whole)        28,285, 4,743, 3,814, 303, 8, 3, 3, 2, 0  1 h 38 min
Pass 2, round 1 (changed nets  36,739 after the first pass; stopped      47 min
and neighbours, fa6b1fa)
Pass 2, round 1 (whole,        28,743, 4,736, 3,789, 170, 13, 2, 0       1 h 40 min
ad6d8b1)
============================== ========================================= ==========

5 Setup after the route
=======================

The flow's figures (its extraction, the ECO's SDC) after each step:

================================ ========== ========== ========== ========== ==========
Database                         Setup WNS  Setup TNS  Hold WNS   Cells      Cell area
                                 at SS (ps) at SS (ps) at FF (ps)            (um2)
================================ ========== ========== ========== ========== ==========
Frozen (be-22)                   +6.4       0.0        +9.2       55,246     9,693.7
Pass 1 routed                    -115.5     -3,238.9   +9.2       55,383     9,712.2
Pass 2 routed                    -112.7     -1,916.9   +9.0       55,402     9,714.2
After the setup and hold swaps   -22.0      -42.9      +9.8       55,402     9,714.2
================================ ========== ========== ========== ========== ==========

``eco_setup.tcl`` swapped 49 cells to SLVT and left two endpoints short,
``u_miss_queue.event_fill[0]`` (-22.0 ps) and ``event_fill[1]`` (-20.8 ps),
with no cell left on their worst paths that it may swap. It then swapped
two cells to a slower flavour for hold and left one endpoint below the
10 ps margin (``u_lsu.g_warp[24].filter_vpn_q[16]/SI``, +9.8 ps).

The two endpoints were probed by hand (OpenROAD scripts outside the tree)
on pass 1's database, with its extraction:

- In the frozen database the worst path to ``event_fill[0]`` starts at
  ``u_issue.l0_inv_valid`` and has +12.2 ps at SS. After the change it
  starts at ``u_issue.scope_q[1]``, whose output drives 11.0 fF with a
  slew of 116.8 ps (109.5 ps of delay), and runs through 21 stages to the
  miss queue, with -49.5 ps before any swap.
- The setup swaps, run on the timing step's database with pass 1's
  parasitics, left the same two endpoints at -14.7 and -12.2 ps. A cell on
  the path may be swapped only if it is combinational, and only where the
  swap keeps the hold slack at its pins at 10 ps or at its own, and the
  count of slew violations no worse.
- Swapped to SLVT by hand, the launching flop ``u_issue.scope_q[1]``
  (SDFHx1, LVT) took ``event_fill[0]`` from -14.7 to -7.6 ps, with the
  hold slack at its output going from 76.0 to 68.7 ps. The setup swaps
  leave flops as they are.
- Whether the change added load to ``scope_q[1]``'s output, or the whole
  route lengthened its wire, was not measured, nor whether the timing
  step's isolation buffers touch these paths.

6 Sign-off of the ECO level
===========================

The record run (``signoff run --record signoff/kildare_tlb_eco.toml``)
ended in SIGNOFF FAIL: 26 checks passed; failed: slack; open: gatesim
(the two ``tool:`` rows, cycle 18230 as at the frozen level); not
applicable: lock (the clone's folder has no locked limits beside it),
antenna, rebuilt, levels, faults, record.

- slack: 41 of 42 items passed. ``setup/func/SS`` failed at -22.04 ps,
  from ``u_issue.scope_q[0]`` to ``u_miss_queue.event_fill[0]``, with 2 of
  25,640 endpoints missing by 42.87 ps in all, the two endpoints of
  section 5. Hold is +9.75 ps (the worst corner).
- frozen: 7 of 7 items passed (the configuration keeps ports, pins, pin
  order, outline, placement with the 136 listed cells excepted, and the
  clock tree).
- routing, drc and lvs passed on the ECO database and GDS, and equiv
  passed.
- electrical (13 of 13), power (66.08 mW, within the goal of 66.2), ir
  and goals (cell area 9,714.22 um2, within 9,790.60) passed.

The record run wrote the ECO level's 18 figures to ``runs/signoff.csv``
(rows ``kildare_tlb_eco``), in place of be-18's. The release run
(``signoff run --release``, 07:00 to 07:14) ended in SIGNOFF FAIL: 27
checks passed; gatesim and slack failed, on the same items.

All nine project checks of the ECO database passed: ``check_eco_area``
(+0.21%, at most 1%) and its bad case (1.7% growth refused),
``check_routed``, ``check_vt`` (SLVT 2.32%), ``check_supply_drc`` (no
marker of the 37 judged rules among 111,579 shapes on M7 to M9 of the ECO
GDS), ``check_scan``, ``check_reset_outputs``, ``check_views`` and
``check_views_bad``.

7 What failed or was not checked
================================

- The ECO level misses setup at SS by 22.04 ps on two endpoints, so
  release 1.1 is not signed off at that level. Its frozen level is not
  signed off either, on its cell-area goal (``signoff/pending``).
- The setup miss was not mended. Sizing or buffering on the two paths
  changes wires and so costs another whole route (about 1 h 40 min), and
  swapping one launching flop to SLVT gained 7 ps in the probe, short of
  the 22. Why the change slows the ``scope_q`` paths was not traced.
- ``make signoff`` did not run from end to end: its ECO route was stopped
  in the second pass, and the rest ran by hand at ad6d8b1 with the
  recipe's commands, the frozen level's release run and project checks
  among them.
- The frozen level's cell area (9,693.67 um2 against the goal of 9,400)
  was not worked on: a cheaper form of the sharing rule needs a new frozen
  layout, and with it a new ECO level.
- One hold endpoint stayed below the ECO's 10 ps margin
  (``u_lsu.g_warp[24].filter_vpn_q[16]/SI``, +9.8 ps in the flow's
  extraction); sign-off's hold check passed.
- The probes of section 5 ran by hand outside the tree, on pass 1's
  database, and their figures are the flow's extraction, not sign-off's.
- The route picture (``runs/kildare_tlb_eco_route.png``) needed a mend of
  ``route_picture.tcl``, which had refused a used spare whose flavour the
  setup step had changed (spare_4_13, OR2x2 RVT to SLVT).
