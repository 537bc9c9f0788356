==========================================
Release 1.1: repairs and the sign-off run
==========================================

Release 1.1 carries the clock tree of the 1.1 flow
(``runs/release_1_1_trials.rst``) and three repairs of release 1.0. The
register port now sees the core reset on ``cfg_clk``, so that an access is
neither lost nor performed twice across a core reset (interface, section
7.12). Woken warps replay in rotating order, so that retried misses of the
high-numbered warps no longer wait without end under sustained miss load
(interface, section 7.8). At the ECO level, fault code 4 is given only to a
request that has already been refetched once for a parity error and reads
one again (specification, section 15). Run be-18 is one ``make signoff`` of
these sources, started three times. This record gives its stages, the one
fix that its ECO stage needed, the frozen level's sign-off, the figures of
release 1.1 against release 1.0, the third start's sign-off of both levels
and the placement of the sharing rule that came after it.

1 The run
=========

be-18 was started as ``make signoff ROUTE_CORES=13 ECO_CORES=13`` in a
clean clone of commit 30d08f0, with an empty build folder. It built the
frozen block to its final database in 2 h 25 min. The ECO stage left one
endpoint at -3.7 ps of setup at SS (section 3), so the run was stopped
after its final stage. Commit 67ad3c6 mends the ECO stage and gives the ECO
level's configuration the frozen cells that its script removes from this
final database and the cell-area goal that follows from it. ``make
signoff`` was then started again in the same folder at 67ad3c6. The stages
up to the detailed route kept their databases, since their inputs were
unchanged, and the run redid the ECO stage and the final stage and went on
to the frozen level's sign-off and to the ECO level. Between the two
commits only the testbench, the ECO patches and scripts, the documents, the
sign-off configuration and ``route_eco.tcl`` changed. The ECO level's route
was then stopped by the kernel for want of memory (section 7), and the run
ended with the frozen level's release run and project checks.

The stages of the frozen block are given in the following table. Times are
wall-clock times on 13 threads at most (8 outside the detailed route).

==================== =========== ===========================================
Stage                Time        Notes
==================== =========== ===========================================
Synthesis            2 min       48,425 cells (48,411 in sign-off's count)
Floorplan, placement 6 min
Clock tree           8 min       tree, port-register balance, repair
Global route         9 min       repair, no overflow
Detailed route       1 h 42 min  26,119, 4,140, 3,383, 146, 5, 1, 1 and 0
                                 violations; 19 h 41 min of processor time,
                                 24.1 GB
ECO stage            13 min      leakage recovery and setup swaps, no hold
                                 buffer, so no new route
Final stage          6 min       reports, SPEF, GDS
==================== =========== ===========================================

The detailed route took 19 h 41 min of processor time, against 39 h 20 min
for the same passes of be-17 (``runs/release_1_1_trials.rst``, section
5.1). The machine now runs the router at about the speed at which release
1.0 was closed.

2 Figures by stage
==================

The flow's own figures of each stage are given in the following table
(``figures`` lines of each stage's log; placement estimates at the tree
stage, global-route parasitics at global route, the extracted SPEF after
routing).

=================================== ======== ======== ========== ==========
Figure                              Tree     Global   Routed,    After the
                                             route    before ECO ECO stage
=================================== ======== ======== ========== ==========
Setup WNS at SS (ps)                +11.7    -5.3     -36.3      +5.3
Setup TNS at SS (ps)                0.0      -19.5    -937.8     0.0
Hold WNS at FF (ps)                 -2.4     +8.0     +1.6       +1.9
Cells                               52,561   52,955   52,955     52,955
Cell area (um2)                     9,444.3  9,486.8  9,486.8    9,486.8
Hold buffers                        1,348    1,569    1,569      1,569
SLVT share                          12.4%    12.4%    12.4%      3.4%
Port-register skew of clk, SS (ps)  26.0     30.3     35.1       35.2
Flop arrival spread at SS (ps)      76.5     136.8    123.6      123.7
Macro group spread at SS (ps)       46.1     53.7     72.4       72.4
Port-register group spread, SS (ps) 51.1     60.3     69.3       69.2
=================================== ======== ======== ========== ==========

The tree stage reads its clock on the estimated wires of ``set_wire_rc
-clock``, and its flop spread of 76.5 ps at SS is close to the target of
75 ps. On global-route parasitics the same tree spreads over 136.8 ps, and
on the extracted database over 123.7 ps. The latest flops after global
routing are the ``u_issue.op_p1`` registers beside the macros (up to
562.4 ps at SS, against 506.7 ps for the latest flop at the tree stage), so
the estimate misses mostly the long branches to the macro channels. The
ECO stage kept 4,815 swaps from SL to L and 15,466 from L to R, and 31
swaps to SL mended setup.

3 The ECO stage's last endpoint
===============================

In the first part of be-18 the ECO stage's setup swaps stopped with one
endpoint short:

::

  eco: no swap left on the path to u_tex.u_f_gate.u_icg/ENA, -3.7 ps
  eco: 33 cells swapped to SL, 1 endpoints left short

The path starts at ``u_l0.entry_valid[9]``, an ``SDFHx1`` flop of LVT that
drives 16.1 fF on nine loads with a slew of 207 ps, so its clock-to-output
of 144.5 ps is the largest stage of the path. The first point of a path in
OpenSTA's Tcl is the launching flop's output, and the stage script took a
cell's delay from the point before its output, so it never tried the
launching flop. In a session on the final database, that flop to SL gave
+5.3 ps on the clock gate's enable and kept hold at +1.9 ps at FF, and the
ICG itself to SL gave +29.2 ps, which the script leaves alone since it is
a clock cell. Commit 67ad3c6 times the launching flop's stage from the
clock's arrival at its ``CLK`` pin. Run again, the stage swapped the flop
first and ended with no endpoint short:

::

  eco: u_l0.entry_valid[9]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, u_tex.u_f_gate.u_icg/ENA -3.7 -> 5.3 ps
  eco: 31 cells swapped to SL, 0 endpoints left short

4 Clock tree and hold buffers of the final database
====================================================

``make clock_report TREE_STAGE=6_final`` read be-18's final database with
its SPEF (a copy outside the run's folder). The 12,221 flops of ``clk``
arrive at SS from 380.8 to 504.4 ps, a spread of 123.7 ps. The earliest are
the ``u_select.op_p2`` registers behind their own clock gate, the latest the
``u_issue.op_p1`` registers beside the macros (483.1 to 504.4 ps). The tree
has no dummy load (746 in release 1.0, be-15).

The 1,569 hold buffers end on 1,647 pins. They are given by class in the
following table, from the same report (FF, a buffer counted once for each
class of the endpoints behind it).

======== ================= ========= ======= ========= ===========
Endpoint Launch and        Endpoints Buffers Mean skew Mean derate
         capture share                       (ps)      (ps)
======== ================= ========= ======= ========= ===========
D        a higher branch   311       471     34.4      31.3
D        an input port     273       292     245.7     11.9
SI       a higher branch   634       653     25.5      39.0
SI       a clock gate      55        58      34.2      47.0
SI       an input port     8         12      244.6     11.8
macro    the macro tree    104       218     77.5      29.7
======== ================= ========= ======= ========= ===========

Release 1.0 had 3,177 hold buffers (be-15, ``runs/release_1_1_trials.rst``,
section 2.3). The branch classes fell from 969 and 988 buffers to 471 and
653, and the input ports from 1,177 and 40 to 292 and 12. The input ports
keep their skew of about 245 ps, so that fall comes from the hold repair
with the RVT delay cells (trial t3), which give more delay a cell than the
BUFx2 chains of release 1.0.

5 Sign-off of the frozen level
==============================

The frozen level's record run (``signoff run --record``) inside be-18's
``make signoff`` ended in SIGNOFF FAIL. Every check passed but two:

::

  FAIL  gatesim      22 of 24 items passed
        fail synth/test=scenarios: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR [scenarios]
             cycle 14744: outputs still high right after rst_n fell in test mode: lsu_req_ready tex_req_ready mmu_fill_ready
        fail final/test=scenarios: (the same)
  goals: cell_area_um2 9486.8 (at most 9400), pending
         pending/power_mw: nothing fails under the pending row kildare_tlb:goals:power_mw: remove the row

The power goal is met (66.03 mW against at most 66.2), so its pending row
is dropped. The cell-area goal stays pending with be-18's figure.

With the pending rows of commit 492581b, ``signoff run --record
signoff/kildare_tlb.toml`` ran again on the same database from a clone of
60fc3e8 (whose sign-off configuration, design and bench are those of the
README's commit), with its build folder linked to be-18's. It ended in
SIGNOFF OPEN, in 17 minutes and 7.9 GB:

::

  OPEN  gatesim      22 of 24 items passed
  OPEN  goals        6 of 7 items passed
        fail cell_area_um2: 9486.8 (at most 9400) [open: ...]
  SIGNOFF OPEN kildare_tlb (not signed off): 25 passed; open: gatesim, goals;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are the ``kildare_tlb`` rows of ``runs/signoff.csv``. The
``lock`` check was not applicable in the clone's location, which has no
locked limits beside it. No release run (``--release``) ran from 60fc3e8;
the one inside be-18 is given below.

The ``scenarios`` test passes on the RTL, and the synthesized netlist is
right where the bench reads it. The ready outputs are ``ready_q &
core_reset_n``, and in test mode ``core_reset_n`` is ``rst_n`` through the
reset synchronizer's bypass (``n_so21551`` in the flattened netlist that
signoff simulates). A copy of the bench with a probe 0.5 ps after ``rst_n``
falls in test mode, built with signoff's own command line on its flattened
netlist, printed:

::

  DBG 15717105 rst_n 0 test_mode 1 n_so3 0 n_so479 1 n_so21549 0 n_so21550 1 n_so21551 0 n_so23275 0 ready 1

``n_so21549`` is ``assign n_so21549 = (n_so479 & ~n_so3)``, so it must read
1 with ``test_mode`` (``n_so479``) at 1 and ``rst_n`` (``n_so3``) at 0; the
simulation holds it at its old value. A small testbench on the same
flattened netlist, built by Verilator with ``--binary``, saw every ready
output fall 1 ps after ``rst_n`` in test mode. The fault is in the
simulation that signoff builds, so the two items stand in
``signoff/pending`` as ``tool:`` rows. ``make check_reset_outputs`` (commit
492581b) stands in for them. It writes the netlist of the final database,
simulates it with functional cell models from the Liberty views, and reads
every ready and valid output 1 ps after ``rst_n`` falls, in functional and
in test mode. On be-18's final database it passed in both modes, and with
the reset gate of ``lsu_req_ready`` tied off (``check_reset_outputs_bad``)
it failed on that output alone. It ran by hand on a copy of the final
database, after be-18's ``make signoff`` had started, so it is not among
that run's project checks.

The frozen level's release run inside be-18 ended in SIGNOFF FAIL (26
checks passed; failed: gatesim and goals, the cell area and the power row
that was still listed), as a release run must while items are open. Its
project checks then ran inside be-18 at 67ad3c6: ``check_scan_bad`` and
``check_vt_bad`` failed, and the others passed. The same project checks
ran by hand from commits 492581b to a3fd627, on be-18's final database and
views (through links to its build folder). Two bad cases no longer failed
on the 1.1 database and were mended. The scan check's edit followed only
buffers from ``scan_in[5]`` and stopped with an error at the hold delay cell
(``HB4xp67``) that now stands ahead of the port buffer; it follows ``HB*``
cells too since 651e459. The SLVT check's edit swapped only LVT cells to
SLVT, which gave 20.65% on a database that leakage recovery left 79% RVT,
so the check passed on its bad case. Since a3fd627 it swaps RVT cells too
(99.77%). The results are given in the following table.

=============================== ===========================================
Check                           Result on be-18's frozen database
=============================== ===========================================
``check_floorplan``             all targets held (placed database)
``check_routed``                all targets held, both grids in one piece
``check_scan``                  8 chains, 12,277 flops shifted
``check_scan_bad``              fails as it must (after 651e459)
``check_x``, ``check_x_bad``    no unknown control output; bad case fails
``check_vt``                    SLVT 3.41% (LVT 17.24%, RVT 79.35%)
``check_vt_bad``                99.77% SLVT, fails as it must (after a3fd627)
``check_reset_outputs``         every ready and valid output low, both modes
``check_reset_outputs_bad``     fails on ``lsu_req_ready`` alone
``check_views``                 views read back at SS, TT and FF
``check_views_bad``             fails on the bad SPEF alone
=============================== ===========================================

6 Release 1.0 and release 1.1
=============================

The figures of both levels are compared in the following table. Release
1.0's come from the whole ``signoff`` runs of run be-9 and trial eco-12
(``runs/signoff.csv`` of release 1.0, written again by be-14) and from the
clock report of be-15 (``runs/release_1_1_trials.rst``, section 2); release
1.1's from be-18's record runs and its clock report (section 4). The 1.1
ECO column comes from the ECO level's record run of the third start, which
failed (section 9), with its clock spreads and hold buffers from the flow's
figures of the ECO's final database.

=================================== ============ ============ ============ ============
Figure                              1.0 frozen   1.1 frozen   1.0 ECO      1.1 ECO
                                    (be-9)       (be-18)      (eco-12)     (be-18)
=================================== ============ ============ ============ ============
Setup WNS at SS, func (ps)          +6.1         +5.3         +5.2         -51.2
Hold WNS at FF, func (ps)           +3.2         +4.5         +3.1         +3.65
Hold WNS at SS and TT, func (ps)    +24.3, +13.4 +19.3, +14.5 +24.2, +13.4 +17.8, +13.1
Port-register skew at SS (ps)       26.1         45.3         26.1         46.3
Clock slew at TT (ps)               43.0         41.9         43.0         41.9
Flop arrival spread at SS (ps)      138.0        123.7        138.0        125.1
Macro group spread at SS (ps)       36.1         72.4         36.1         74.0
Port-register group spread (ps)     38.7         69.2         38.7         68.6
Hold buffers                        3,177        1,569        3,177 + 5    1,569 + 6
Dummy loads                         746          0            746          0
Cells                               53,859       52,955       53,958       53,122
Cell area (um2)                     9,503.26     9,486.80     9,513.1      9,507.2
SLVT share                          12.3%        3.4%         12.3%        3.4%
Power at SS on the workload (mW)    66.62        66.03        66.6         66.07
IR drop, VDD                        0.92%        0.92%        0.92%        0.92%
=================================== ============ ============ ============ ============

The 1.1 tree took the hold buffers from 3,177 to 1,569 and left no dummy
load, and the leakage recovery took the SLVT share from 12.3% to 3.4%, so
the power goal is met. The flop spread fell from 138.0 to 123.7 ps but
stays far above the target of 75 ps, and the macro and port-register
groups spread twice as far as in release 1.0. The latest flops are the
``u_issue.op_p1`` registers beside the macros, on branches that the tree
stage's wire estimate reads short (section 2); the macro group's spread
was not traced further. The port-register skew of 45.3 ps is within the limit of 53.3
ps, and the integration notes (section 6) and the specification (section
13.3) now give it as the offset of the port budgets. The cell area fell by
16.5 um2 only, since the repairs add about 1,100 cells at synthesis (48,411
synthesized cells against 47,344).

7 Time and memory
=================

The first part of be-18 (``/usr/bin/time``) took 2 h 27 min 41 s from the
start to its stop after the final stage, with a peak resident size of
24.1 GB, the detailed route's. The second part started at 12:19 UTC. The
ECO stage and the final stage took 19 minutes, the frozen level's views 2
minutes and its record run 14 minutes (12:40 to 12:55). Beside them the ECO
level's synthesis took 2 minutes and its netlist change 4, and its route
then waited for the memory lock until the record run had ended. The
memory in use on the machine, sampled every 20 seconds, peaked at 23.9 GB
in the first part. In the second it reached the machine's size (47.2 GB of 48.3 GB at 13:58 UTC): the ECO level's route
session held 27.9 GB, and a second record run of the frozen level and a CI
run had been started beside it by hand, outside ``make signoff``'s memory
lock. The kernel then stopped the route session (out of memory,
``openroad.bin``, 27.9 GB resident), and the ECO branch of be-18 ended
there. The second part ended at 14:25 UTC after the frozen level's release
run and project checks, in 2 h 05 min, with a largest resident size of
30.9 GB (``/usr/bin/time``), the ECO route session's. The machine has no
swap. ``make signoff`` alone keeps its route and
its sign-off runs apart, but work started beside it by hand does not take
that lock, and must not start beside the ECO route.

The ECO level's route is the long step. Its first round routes the 679
nets of the change among 37,895 nets held fixed, 150,875 of whose shapes
were kept beside the routed nets. Its router passes ended at 4,496, 577,
387, 257, 239, 224, 201, 201 and 176 violations, about four minutes a pass
after a first pass of 20 minutes, and the kernel stopped it in its tenth.
In release 1.0 the same route's first round ended at 171 violations
(be-14). The round count of this change is not known, and with up to five
rounds and two timing steps the ECO level will take well over the hour
that this unfinished round had taken.

8 What failed or was not checked
================================

- The ECO level of release 1.1 failed its record and release runs in the
  third start, on setup at SS (-51.2 ps on one endpoint), slew at SS (86
  pins) and one M3 corner-spacing rule (section 9.2). Its script must be
  changed and the level built again.
- The first two starts of be-18 are described in sections 1 to 7; in the
  second the frozen level's project checks failed on two bad cases, which
  were mended, and every project check then passed inside the third start
  (section 9.1).
- The gate-level runs of the ``scenarios`` test fail in signoff's
  simulation, at both levels. The probe in section 5 shows the cause; it
  was read on the frozen level's synthesized netlist only, and the other
  three failures were taken to be the same from their identical messages.
- The own reset-output check simulates with Verilator, the simulator that
  signoff's gatesim uses; it has not run in a second simulator.
- The later arrival of ``lsu_rsp_valid`` at the top flop in the hand-off
  views (839.3 ps at SS against 690.8 in release 1.0) has not been traced.
- be-18 was built from the RTL of 09451f3, with the rotating replay order,
  whose longest wait (1,101 cycles) is a simulation figure and not a bound.
  The sharing rule that bounds it has been placed only (section 10).

9 The third start
=================

``make signoff ROUTE_CORES=13 ECO_CORES=13`` was started a third time in
be-18's folder at 14:46 UTC, at commit 09451f3. Between 67ad3c6 and 09451f3
no input of a frozen stage changed, so the frozen block kept its final
database, and the run wrote the views, ran every sign-off run and project
check of the frozen level, and built and signed off the ECO level. Nothing
else that used much memory ran beside its ECO route.

9.1 Frozen level
----------------

The record run ended in SIGNOFF OPEN (25 checks passed; open: gatesim and
goals), with the figures already in ``runs/signoff.csv``. The release run
ended in SIGNOFF FAIL (26 passed; failed: gatesim and goals), as it must
while items are open. The 13 project checks of ``PROJECT_CHECKS`` all
passed, with each bad case failing for its own reason, among them
``check_reset_outputs`` (every ready and valid output low 1 ps after
``rst_n`` falls, in both modes) and the two bad cases mended after the
second start.

9.2 ECO level
-------------

The ECO level's steps are given in the following table.

==================== ============================================================
Step                 Result
==================== ============================================================
Netlist change       9 spare gates, 251 new cells, 3 hold buffers, 94 frozen
                     cells removed; 679 nets routed again; estimate -33.1 ps
                     of setup at SS and -27.7 ps of hold at FF
Pass 1, round 1      679 nets: 4,496, 577, 387, 257, 239, 224, 201, 201, 176,
                     157 and 157 router violations in 62 min
Pass 1, round 2      143 nets with new guides: 1,485, 115, 73, 10, 10, 1, 1, 1
                     and 1 in 56 min
Pass 1, round 3      2 nets: 7 and 0 in 4 min
Timing step 1        Extracted: setup -50.9 ps at SS, hold +1.8 ps at FF.
                     4 buffers isolate frozen nets from new cells, 4 new
                     cells resized (``u_lsu.rsp_pa[29]`` from -43.7 to
                     +23.1 ps), 3 hold buffers at macro address pins; 35
                     nets routed again
Pass 2, round 1      35 nets: 257, 6, 4 and 0 in 14 min
Timing step 2        Extracted: setup -51.2 ps at SS; no new cell changed
Final stage          Reports, SPEF and GDS; views at SS, TT and FF
==================== ============================================================

The route took 2 h 24 min on 13 threads, from 15:09 to 17:33 UTC, after
the frozen level's record run had released the memory lock.

The record run ended in SIGNOFF FAIL, with 24 checks passed:

::

  FAIL  slack        setup/func/SS -0.051153 ns (at least 0),
        u_core_reset.second_stage$_DFF_PN0_/QN to u_way4k_0.inv_match$_SDFF_PN0_/D;
        1 of 25490 endpoints miss
  FAIL  electrical   slew/func/SS 86 pins over; worst eco_parity_37/B2 0.3597 ns (at most 0.32),
        u_lsu.g_warp[10].u_park_gate.u_icg/ENA 0.3583 ns (the same in shift)
  FAIL  routing      rules/Corner_Spacing/M3 1: _00363_ and _35225_ at 140.319 18.274 um
  OPEN  gatesim      22 of 24 items passed (the two tool rows)

The frozen check passed with ``clock_tree`` among the kept items (0
changes in ports, pins, pin order, outline, placement and clock tree, and
every listed exception matched), the equivalence check passed on every
output, register and macro input, and the goals passed, among them the
cell area of 9,507.2 um2 against the ECO bound of 9,581.7. The other
figures are the ``kildare_tlb_eco`` rows of ``runs/signoff.csv``: power
66.07 mW, hold +17.8, +13.1 and +3.65 ps at SS, TT and FF, setup +157.5 ps at
TT and +221.9 ps at FF.

The failing path runs from the core reset synchronizer through four
buffers of its tree and the frozen gates ``_71930_``, ``_71936_`` and
``_71946_`` into the ECO's OR2 on ``spare_4_13``, an RVT OR2x2 of a spare
row, and then to the register. The OR2 takes 80.3 ps, and its wires 15.7
ps. The ECO's timing step sizes only the cells that the ECO made, never a
spare. In a session on a copy of the routed database with its SPEF, the
spare swapped to other masters gave the following slack at SS on that
endpoint: OR2x2 LVT -27.7 ps, OR2x2 SLVT -14.4 ps, OR2x4 SLVT -11.2 ps and
OR2x6 SLVT -0.2 ps. Only the OR2x2 swaps keep the spare's footprint. With
the frozen OA211 ``_71946_`` on the path swapped to SLVT as well, the slack
was +25.7 ps, and with the AND5 ``_71936_`` too +41.4 ps (SS only; hold at
FF was not read in that session). A copy of the ECO
database with the first two swaps passed signoff's frozen check (``signoff
run --only frozen`` on a configuration that names the copy), so Vt swaps of
frozen cells and used spares, which keep every footprint and wire, are
allowed by the ``[frozen]`` table as it stands. Of the
86 pins over the slew limit, 75 are inputs of the ECO's new gates. They sit
on frozen nets that the refetch mark's multiplexer now also loads, some
250 um from the ``op_p1`` registers, and the timing step buffers frozen
nets only on failing setup paths. The corner-spacing violation is not in
the router's own count, and the route rounds ran without the router's
checker (``ECO_PARITY_ROUTE_CHECK`` is 0).

The ECO level's release run ended in SIGNOFF FAIL on the same three
checks and gatesim, with 25 checks passed. Its 8 project checks of
``ECO_CHECKS`` all passed: the routed floorplan targets held, scan shift
through the 8 chains of 12,277 flops, SLVT 3.42%, the ECO's cell-area
growth of 0.215% over the frozen database (its bad case at 1.719% failed),
every ready and valid output low 1 ps after ``rst_n`` falls in both modes,
and the views read back at SS, TT and FF (their bad SPEF failed for its
own reason). The routed picture ``runs/kildare_tlb_eco_route.png`` marks
the 9 spare gates that the ECO used and its 261 new cells.

9.3 Time and memory
-------------------

The third start took 3 h 24 min 58 s, from 14:46 to 18:11 UTC, with a
largest resident size of 32.0 GB (``/usr/bin/time``), the ECO route
session's. The memory in use on the machine, sampled every 20 seconds,
peaked at 35.8 GB at 17:07 UTC, when a CI run and testbench builds ran
beside the route's second round. Before the start, ``signoff run --only
gatesim`` ran on the frozen level's netlists and on the ECO level's
synthesized netlist (14:40 to 14:45 UTC) to try the ``tool:`` rows again,
and the ``scenarios`` items failed in the same way on both.

10 The sharing rule at placement (trial place-8)
================================================

The sharing rule of free miss queue entries (interface, section 7.8)
replaces the rotating replay order as the bound on a retried request's
wait, after be-18. It adds 75 flops: a retried bit for each port and warp,
a rotation point of 5 bits for each port and the admit register, less the
wake register that it drops (specification, section 7.1). ``make place``
and ``make report`` of commit 1693277, in the flow of be-18, gave the
figures in the following table, beside be-18's own placement read by the
same ``make report``.

================================== ============ ==========================
Figure                             be-18        place-8 (sharing rule)
================================== ============ ==========================
Synthesized cells                  48,425       50,097
Placed cells, taps aside           48,460       50,238
Placed cell area (um2)             8,638.8      8,803.5
Utilization                        57.33%       58.02%
Setup WNS at SS, placement (ps)    +3.9         +26.1
Setup WNS at FF, placement (ps)    +195.9       +216.1
================================== ============ ==========================

The rule costs 1,672 cells and 164.7 um2 at placement, about 1.9% of the
cell area, and its allocation decision, formed at P2 and registered, adds
no failing path at placement. The setup figures are placement estimates
with ideal clocks, and the rest of the flow was not run on this RTL.
