Run be-22: the supply grid's M8 jogs and gaps, and the frozen level again
=========================================================================

The final GDS of the frozen level broke two rules of the flow's ASAP7
KLayout deck on M8 (M8.L.1, minimum edge length, and M8.S.1, minimum
spacing), at places that the sign-off's drc check does not read. This
record gives the cause, the mend of the power grid, the project's own check
of the grid's layers over the whole die, and run be-22, which built the
frozen level again with the mended grid.

1 The faults
============

The sign-off's drc check reads the deck in some 10 um windows of a die this
size (``signoff help decks``: 36 windows or a fifth of the die's, whichever
is more), and be-20's record run passed it. The deck run on every shape of
M7 to M9 of the floorplan's supply grid, with the power grid scripts of
3592267 (``pdn.tcl`` and ``pdn_mesh.tcl`` unchanged since the flow was
first built, and the macro placement of be-20 and be-21), gave the
following markers on the layers that only the grid uses (V7, M8, V8, M9).

============== ======== ====================================================
Rule           Markers  Where
============== ======== ====================================================
M8.L.1         18       edges of 2 nm at y 76.53 um, x 8.07 to 136.25 um,
                        among them (8.066, 76.531), (64.066, 76.531) and
                        (104.066, 76.531)
M8.S.1         30       gaps of 4 and 10 nm at y 87.33 and 93.00 um, x 4.07
                        to 216.25 um, among them (4.160, 93.004), (76.160,
                        93.004) and (152.160, 87.340)
M8.S.6         73       gaps of 4 to 100 nm beside a 188 nm edge, eleven
                        strap rows from y 71.4 to 108.8 um
M8.W.2         19,772   not judged (section 3)
M8.S.8         2,118    not judged (section 3)
V7.M8.AUX.2    20,702   not judged (section 3)
============== ======== ====================================================

Every marker of the first three rules lies on an M8 strap over the macro
band (y 71 to 109 um). The deck found nothing on M9 or V8.

2 Cause and mend
================

The macro grid joins each fakeram's M4 supply pins to the M9 straps that
cross them by stacked vias, and each stack has an M8 pad (the V7 and V8
arrays' enclosure, 480 x 80 nm, with pdngen's 188 x 40 nm patch, DRCFILL).
These pads lie at the heights of the macros' pins, not on the rail rows.
``pdn_mesh.tcl`` draws the M8 straps after pdngen, 0.24 um wide over a rail
of their own net, and broke them only around the other net's pads. A pad of
the strap's own net that crossed the strap's edge merged with it and left
a 2 nm step (M8.L.1); one that ended just beyond the edge left a gap of
4 to 100 nm (M8.S.1, M8.S.6).

The mend (fab819a) breaks each strap also around every pad of its own net
that it does not wholly cover and that lies within the clearance, counts
pdngen's M8 patches as pads, and widens every gap's clearance from 60 to
120 nm (M8.S.6 asks 120 nm beside an edge of 120 to 500 nm). A segment that
crosses no M9 strap of its own net is still left out. On the floorplan:

====================================== ================ ================
Figure                                 before (3592267) after (fab819a)
====================================== ================ ================
M8 strap segments                      80               449
M8 strap length (um)                   4,336            3,517
VIA89 cuts added by ``pdn_mesh.tcl``   280              128
M8.L.1, M8.S.1, M8.S.6 markers         18, 30, 73       0, 0, 0
M8.W.2, M8.S.8 markers (not judged)    19,772, 2,118    19,808, 1,450
====================================== ================ ================

Most of the lost length is over the macros, where a strap now stops at the
stacks of both nets and the pieces between them cross no M9 strap of their
own net. The drop was judged by the sign-off's ``ir`` check (section 5).

3 The check
===========

``make check_supply_drc`` (aeb2691, 516ac24) runs the flow's deck, as
installed, on every shape of M7 to M9 of the final GDS, flattened into one
cell, and fails on any marker of its V7, M8, V8 and M9 rules except three,
whose counts it prints:

- M8.W.2 (60 nm minimum width below 400 nm of length): pdngen's 40 nm
  patch beside every stack via to M9, 19,808 markers;
- M8.S.8 (1 um beside any M8 edge of 1 um or more): every stack pad within
  1 um of an M8 strap, 1,450 markers;
- V7.M8.AUX.2 (a V7 as wide as its M8): every V7 array of pdngen's stacks,
  20,702 markers.

These three lie at every stack of the grid, so they are in every window
that the sign-off's drc reads, and its check passed in be-20's and be-22's
record runs. M7's own rules are not judged here, since M7 also holds the
router's signal wires, which the sign-off's windows judge.
``check_supply_drc_floorplan`` reads the floorplan's special-net shapes
instead (``make test`` runs it), and ``check_supply_drc_bad`` must see the
check fail on an M8 strap drawn with a 2 nm step and a 10 nm gap
(``tests/cases/supply_m8_jog.txt``): it reports M8.L.1 (2 markers), M8.S.1
(2) and M8.S.6 (1).

On be-22's final GDS the check passed: 110,763 shapes on M7 to M9, no
marker of the 37 judged rules, and the three counts above, equal to the
floorplan's.

4 Run be-22
===========

``make final ROUTE_CORES=14 ECO_CORES=14`` ran at fab819a in a clean clone
from an empty build folder, from 19:50 to 22:12 UTC. The clone was then
moved to 516ac24, which changes no input of a frozen stage, and ``make
signoff_frozen`` ran in the same folder. The ECO level was not built.

The M8 straps are the only change to the database: no signal is routed
above M7, so placement, the tree and the routes repeated be-20's, as the
following table shows.

======================================== ================ ================
Figure (flow's extraction)               be-20            be-22
======================================== ================ ================
Tree: setup WNS at SS, hold WNS at FF    -7.9, +7.8 ps    -7.9, +7.8 ps
Global route: setup WNS, hold WNS        +17.9, +11.0 ps  +17.9, +11.0 ps
``clk`` balance at global route          67.1 ps          67.1 ps
Detailed route, violations by pass       27,511, 4,546,   27,511, 4,546,
                                         3,350, 128, 10,  3,350, 128, 10,
                                         0                0
Detailed route, time                     1 h 27 min       1 h 25 min
ECO stage leakage swaps (SLVT to LVT,    4,535, 15,539    4,535, 15,542
LVT to RVT)
ECO stage swaps (setup, hold)            12, 3            12, 3
Final: setup WNS at SS                   +6.4 ps          +6.4 ps
Final: hold WNS at FF                    +9.3 ps          +9.2 ps
Cells, cell area                         55,246,          55,246,
                                         9,693.7 um2      9,693.7 um2
======================================== ================ ================

The ECO stage's leakage swaps differ by three cells, as the flow's
extraction of the two routes is not the same to the last digit; every
other figure above is be-20's.

5 Sign-off of the frozen level
==============================

``make signoff_frozen`` wrote the views and ran the project checks, but its
two sign-off runs stopped at once: ``flock`` could not open
``build/signoff/record.lock``, since only ``make signoff`` made that folder
(mended in d77c3b7). The folder was made by hand and the two runs were
started by hand with the recipe's command lines, at 22:19 UTC, beside the
project checks.

- Record run (``signoff run --record signoff/kildare_tlb.toml``): SIGNOFF
  OPEN, 25 checks passed; open are gatesim (22 of 24 items, the ``tool:``
  rows of ``signoff/pending``) and goals (cell area 9,693.67 um2 against
  9,400, pending); not applicable: lock (the clone's folder has no locked
  limits beside it), frozen, antenna, rebuilt, levels, faults, record.
- Release run (``signoff run --release``): SIGNOFF FAIL, 26 checks passed;
  gatesim and goals failed, as they must while items are open.
- Project checks: all 15 passed, each bad case failing for its own reason,
  ``check_supply_drc`` and ``check_supply_drc_bad`` among them.

The record run's figures against be-20's:

===================================== ================ ================
Figure (sign-off)                     be-20            be-22
===================================== ================ ================
Setup WNS at SS, TT, FF (ps)          +6.37, +163.9,   +6.37, +164.0,
                                      +237.9           +238.7
Hold WNS at SS, TT, FF (ps)           +17.2, +13.5,    +17.2, +13.4,
                                      +9.25            +9.22
Power at SS on the workload (mW)      66.03            66.03
IR drop, VDD and VSS                  0.92%            0.92%, 0.91%
                                                       (5.8, 5.73 mV)
``clk`` latency, skew at SS (ps)      435.6, 87.2      435.5, 87.3
Port-register skew (ps)               32.3             32.3
Clock slew at TT (ps)                 59.85            59.85
drc: windows read, markers judged     not noted, 0     56 of 276, 0
drc: markers of stock rules           not noted        34,215 in 16
                                                       rules
Cells, cell area (um2)                55,246, 9,693.67 55,246, 9,693.67
===================================== ================ ================

The sign-off's drc counts markers of M8.W.2, M8.S.8 and V7.M8.AUX.2 among
its 16 rules that stock blocks break too (``drc/violations.txt`` of the
record run: 4,446, 357 and 4,642 markers in its windows), the three rules
that ``check_supply_drc`` leaves out. The drop did not change with the
shorter M8 straps. ``runs/signoff.csv`` holds the record run's figures of
the frozen level.

6 A probe of the routed layers
==============================

To look for other faults outside the sign-off's windows, the flow's deck
ran by hand (outside the tree) on every shape of M2 to M9 and V2 to V8 of
be-22's final GDS, flattened into one cell, over the whole die (7 min 16 s).
Every marker lies in a rule that the sign-off's drc counts as one that
stock blocks break too:

============== ======== ============== ========
Rule           Markers  Rule           Markers
============== ======== ============== ========
V2.M3.AUX.2    17,266   V5.M6.AUX.2    38,081
M4.S.3         48       V7.M8.AUX.2    20,702
M4.S.4         40       M8.W.2         19,808
M4.S.5         8,252    M8.S.8         1,450
M5.S.5         1,732
============== ======== ============== ========

A second run with M1 and V1 as well had not ended after more than an hour,
in M1's rules, and was stopped; the cells' layers, M1 and V1 were read only
in the sign-off's windows.

7 What was not done
===================

- The ECO level was not built on be-22's database, so release 1.1 is not
  signed off at either level. Every ECO database built before fab819a
  (be-18's last) carries the old grid's faults.
- The deck's rules below V7 are judged only in the sign-off's 56 windows;
  M2 to M7 and V2 to V6 were read over the whole die once, by the probe of
  section 6, and the cells' layers, M1 and V1 not at all.
- The shorter M8 straps were judged by the sign-off's static drop only;
  no other measure of the grid was taken.
