====================================================
Release 1.1: reading of release 1.0, trials, routing
====================================================

Release 1.1 reworks the clock tree to recover area, power and hold buffers
from release 1.0 (commit d807ac9). This record gives the reading of a routed
release 1.0 database, the trials judged at global route, the leakage
recovery on the routed database, and the detailed route of the 1.1
candidate. Neither level of release 1.1 has been built by one clean
``make signoff`` yet.

1 Runs
======

The runs of this record are listed below. Trials t1 to t5 ran ``make grt``
in a clone of the working tree with be-15's build folder up to placement
copied in (t5 from t4's tree), so that every trial starts from the same
placement.

========= ============================================== =====================================
Run       What                                           Databases read here
========= ============================================== =====================================
be-15     ``make final ROUTE_CORES=10`` in a clean clone  ``4_cts``, ``5_1_grt``, ``6_final``;
          of b26c00d, whose flow is release 1.0's         a whole ``signoff`` run on
          (b26c00d adds only the two 1.1 goals and the    ``6_final`` (no ``--record``)
          pending rows)
t1        no dummy loads, a buffer of its own for a       ``4_cts``, ``5_1_grt``
          leaf cut into more than two groups
t2        t1, the leaf balance and the scan chains        ``4_cts``, ``5_1_grt``
          reordered by leaf (commit a5b0a0d)
t3        t2, hold repair with the RVT delay cells        ``4_cts``, ``5_1_grt``
t4        t3, each gate segment's leaves in the scan      ``4_cts``, ``5_1_grt``
          chains from the latest clock to the earliest
t5        t4's tree, the leaf balance again at global     stopped by a crash in global route
          route
e1        be-15's routed database, ECO stage with the     ``5_route``, ``6_final``; signoff's
          leakage recovery                                power, slack, electrical, clocks
be-16     t3 routed: ``make route ROUTE_CORES=12`` in     ``5_2_route`` passes; stopped in
          t3's clone                                      detailed route (section 5)
be-17     t3 routed again: ``make final                   ``5_2_route`` to ``6_final``
          ROUTE_CORES=14`` in t3's clone, the router's    (section 5.1)
          steps under jemalloc
A0 to J1  the router on copies of t3's ``5_1_grt``, 7     router's lines of pass 0 (section 6)
          threads each, two at a time
P1        t3 with cell padding, from t3's floorplan       ``4_cts`` (section 6)
========= ============================================== =====================================

2 Reading of release 1.0 (be-15, routed)
========================================

be-15 built release 1.0's flow again to its final database: global route,
detailed route (26,986, 4,152, 3,357, 161, 13, 4, 4, 3 and 0 violations)
and the ECO stage's 13 Vt swaps equal be-9's. A whole ``signoff`` run on
its final database (no ``--record``, 33 minutes) passed every check but
``goals``, which is open on the two 1.1 goals that ``signoff/pending``
lists: cell area 9,503.3 um2 and power 66.619 mW, be-9's figures. ``make
clock_report TREE_STAGE=6_final`` read the figures below with the final
SPEF.

2.1 Clock arrival
-----------------

The clk flops arrive at SS from 373.9 to 511.9 ps, a spread of 138.0 ps,
sign-off's figure for be-9. The gated flops' mean is 419.9 ps, the ungated
register tree's 404.3 ps. The latest flops are the ``u_select`` and
``u_issue`` stage registers on split leaves (``op_p2[49]`` to ``[60]``,
490 to 512 ps), the earliest the ``u_tex`` park registers of warp 18
(373.9 ps).

2.2 Dummy loads
---------------

The tree builder left 746 dummy loads (buffers and inverters whose output
drives nothing). 725 hang on leaf nets below clock gates (tree levels 5 to
10, beside 2 to 16 flops), 11 on branch nets of gated trees, 8 on branch
nets of the ungated tree and 5 on its leaf nets. Each adds input
capacitance to a net with fewer loads than its siblings, so that the leaves
of one level see one load. 297 are SLVT cells. On the workload they take
0.101 mW (section 2.4). The 1.1 tree is built without them
(``-dont_use_dummy_load``), so none is kept and none needs a reason.

2.3 Hold buffers
----------------

Hold buffers by class on be-15's final database (3,177 buffers on 2,290
endpoints), with each endpoint's worst hold path at FF and the final SPEF.
The launch and capture flops share a leaf buffer, a clock gate (different
leaves under one gate) or only a higher branch. Skew is how much later the
capture clock arrives than the launch clock with the derates set to 1,
derate what the 5% derates add after the common path's pessimism is
removed, both means of the class in ps. A buffer counts once for each
endpoint that it serves.

============= ============== ========== ======== ===== ======
Endpoint      Launch and     Endpoints  Buffers  Skew  Derate
              capture share
============= ============== ========== ======== ===== ======
D             higher branch  368        969      45.8  33.0
D             input port     368        1,177    248.5 12.0
SI            higher branch  665        988      26.6  39.1
SI            clock gate     136        146      33.2  48.9
SI            leaf           1          1        37.8  50.1
SI            input port     8          40       249.6 12.1
macro input   macro          92         271      56.3  26.0
============= ============== ========== ======== ===== ======

The input ports take three to five BUFx2 cells a path, since the port
budgets count from the registers' mean clock arrival and these registers
capture about 250 ps after the port's reference. The scan inputs that step
between clock gates take one to nine, for about 27 ps of skew and 39 ps of
derate. The macro inputs need 50 ps of hold time.

2.4 Power on the workload
-------------------------

Sign-off's power check of be-15 lists each instance's power on the
workload at SS (``power/instances.tsv`` in the run's folder) and the clock
network's cells (``GROUP clock`` lines of ``power/clocks.log``). Summed by
group (``flow/scripts/power_split.py``), with the 1.5 mW that ``power.macro_mw`` states for each of the 14
macros, they give sign-off's 66.62 mW:

=============================== ========= =====
Group                           mW        Share
=============================== ========= =====
Macros, Liberty                 37.194    55.8%
Macros, stated                  21.000    31.5%
Clock network (2,427 cells)     3.423     5.1%
Flops and logic                 5.002     7.5%
Total                           66.619
=============================== ========= =====

In the clock network, 1,015 BUFx24 cells take 1.599 mW, 271 BUFx8 1.166 mW
and 277 BUFx12 0.495 mW. The 746 dummy loads take 0.101 mW and the 3,177
hold buffers 0.088 mW, together less than half of the 0.42 mW by which
release 1.0 misses the power goal. Leakage at SS is 2.955 mW, 1.805 mW of it
in the macros. Of the standard cells' 1.151 mW, SLVT cells leak 0.515 mW
(45%, 17.4% of all leakage), LVT 0.586 mW and RVT 0.050 mW. The 12,218
scan flops, all LVT, leak 0.304 mW.

3 Trials at global route
========================

Global-route figures from each run's ``5_1_grt`` log (``figures grt`` and
``figures clock`` lines, flow SDC, global-route parasitics) are compared
below. Spread is at SS.

=================================== ======= ======= ======= ======= =======
Figure                              be-15   t1      t2      t3      t4
=================================== ======= ======= ======= ======= =======
Flop arrival spread at SS (ps)      143.3   159.7   120.7   125.7   162.8
Macro group spread at SS (ps)       37.0    55.5    23.1    22.9    35.8
Port-register group spread (ps)     37.1    43.7    26.8    29.1    44.0
Port-register skew of clk (ps)      24.5    27.3    21.3    21.4    23.6
Hold buffers                        3,177   2,827   2,684   1,433   1,543
Dummy loads                         746     0       0       0       0
Cell area (um2)                     9,503.3 9,374.2 9,386.6 9,330.3 9,348.7
Cells                               53,859  52,781  52,847  51,562  51,770
Setup WNS at SS (ps)                +17.0   +17.3   +16.4   +17.1   +15.9
Hold WNS at FF (ps)                 +9.8    +11.0   +10.6   +7.0    +11.0
Global-route demand (% of supply)   30.90   n/r     n/r     30.84   31.67
=================================== ======= ======= ======= ======= =======

**t1: no dummy loads, a buffer of its own for a leaf cut into more than two
groups.** The area fell by 129 um2 and the hold buffers by 350, but the
spread rose to 159.7 ps: the new buffer puts the split leaves' flops one
level lower, and the ``u_issue`` and ``u_select`` stage leaves, whose flops
lie 75 to 115 um apart, stayed the latest.

**t2: t1, the leaf balance and the scan chains by leaf.** The balance
(``clock_stages.tcl``) delays early leaves by a BUFx4 ahead of the leaf
buffer, for three rounds, judged with the platform's clock wire model:

.. code-block:: text

   cts: balance round 1: flops at SS 410.7 to 571.9 ps, mean 472.8 ps, spread 161.2 ps; 118 early leaves delayed, 42 leaves late
   cts: balance round 3: flops at SS 451.9 to 571.9 ps, mean 476.5 ps, spread 120.0 ps; 16 early leaves delayed, 21 leaves late
   scan restitch: 12214 chain elements, 8899 moved, 7 repair buffers removed, chains in build/kildare_tlb/reports/asap7/kildare_tlb/base/scan_chains.txt

At global route the spread fell to 120.7 ps and the macro and port-register
groups to 23.1 and 26.8 ps. Hanging each late leaf one level up made those
leaves later still (572, then 607, 653 and 739 ps in three rounds) and was
taken out. The scan chains reordered by leaf brought the hold buffers from
2,827 to 2,684.

**t3: t2, hold repair with the RVT delay cells.** The platform bars every
fractional-drive cell, the delay cells HB1xp67 to HB4xp67 among them, to
ease congestion. A delay cell has two pins. HB4xp67_R gives about 34 ps at
FF against BUFx2_R's 13 ps, for 0.102 against 0.073 um2, so the resizer,
which picks its hold buffer by delay over area, takes HB4xp67_R once the RVT
delay cells are free (``unset_dont_use`` ahead of hold repair in the tree
and ECO stages). Hold buffers fell from 2,684 to 1,433 and the area by 56
um2. t3's tree stage left 1,355 HB4xp67_R and 6 BUFx2_R; the global-route
stage added 74 BUFx2_R, since ORFS applies the platform's list again after
the stage's hook script, so the release of the delay cells that t3 also put
in that hook had no effect and is not in the flow. Hold at FF ended at +7.0
ps, 4 ps under the repair margin.
``make clock_report`` on t3's global-route database counts 1,433 buffers
on 1,527 endpoints: 348 on 305 input-port endpoints (1,177 before), 636 on
636 scan inputs across branches, 150 on 80 macro inputs.

**t4: t3, leaves from the latest clock to the earliest in each gate
segment of the scan chains** (the next step that section 2.3 pointed to).
At the tree stage the hold repair found 1,452 failing endpoints against
t3's 1,518 and the hold buffers fell from 1,361 to 1,300, but at global
route t4 had 110 more buffers than t3, 0.8 points more routing demand from
the longer scan wires, and a later late end (601.4 ps, spread 162.8 ps). It
was not taken further.

**t5: the leaf balance again at global route, on t4's tree.** Each leaf was
judged on the global route: a leaf more than 20 ps early gets a delay
buffer, one more than 30 ps late loses the tree stage's delay buffer above
it. Its first round found 60 early leaves and 52 late ones, of which only 4
had a delay buffer above them. ``remove_buffers`` on those 4 then crashed in
the global router (signal 11 in ``GlobalRouter::removeNet``). The balance
can raise the early end, but the late end, the ``u_issue`` and ``u_select``
stage trees 93 ps above the mean in t3, has no delay buffer to take away.
The step was not taken into the flow.

4 Leakage recovery on the routed database (e1)
==============================================

R, L and SL flavours of a cell share one footprint, so a swap keeps every
wire. The ECO stage (``route_eco.tcl``) now swaps, ahead of its setup
swaps, every cell whose pins keep 40 ps of setup slack at SS from SL to L,
then every cell that keeps 80 ps from L to R, clock tree cells, clock gates
and dont_touch cells aside, and cells with an output slew above 150 ps left.
Each step swaps together and reads the SPEF again; swapped cells on the
worst path of any endpoint below the setup margin (5 ps at SS) or the hold
margin (10 ps at FF) go back, for at most three rounds. On be-15's routed
database:

.. code-block:: text

   figures eco before: setup WNS at SS          -11.0 ps
   eco: leakage SL to L: 4943 cells with 40 ps of setup slack swapped
   eco: leakage SL to L round 1: 333 swaps undone, 4610 kept, setup at SS -10.1 ps, hold at FF 3.2 ps
   eco: leakage SL to L round 2: 5 swaps undone, 4605 kept, setup at SS -10.1 ps, hold at FF 3.2 ps
   eco: leakage L to R: 15408 cells with 80 ps of setup slack swapped
   eco: leakage L to R round 1: 118 swaps undone, 15290 kept, setup at SS -10.6 ps, hold at FF 2.9 ps
   eco: leakage L to R round 2: 8 swaps undone, 15282 kept, setup at SS -10.6 ps, hold at FF 2.9 ps
   eco: leakage L to R round 3: 5 swaps undone, 15277 kept, setup at SS -10.6 ps, hold at FF 2.9 ps
   eco: leakage swaps kept: 4605 from SL to L, 15277 from L to R
   eco: 13 cells swapped to SL, 0 endpoints left short
   figures eco setup: setup WNS at SS            5.4 ps
   figures eco setup: hold WNS at FF             2.9 ps
   figures eco setup: SLVT share                 3.7 %

The setup miss at SS is the routed database's own (-11.0 ps before the
recovery, as in be-9), which the setup swaps then mend. A first run without
the slew bound swapped 15,670 cells from L to R, added slew violations and
undid the whole step. The ECO stage took 21 minutes against about 8
without the recovery. ``signoff run --only power,slack,electrical,clocks``
on e1's final database passed those checks. Against be-15's whole run:

=============================== =========== ===========
Figure (sign-off)               be-15       e1
=============================== =========== ===========
Power at SS, workload (mW)      66.619      65.776
Flops and logic (mW)            5.002       4.166
Clock network (mW)              3.423       3.416
Standard-cell leakage (mW)      1.151       0.548
SLVT, LVT, RVT leakage (mW)     0.515,      0.139,
                                0.586,      0.311,
                                0.050       0.098
Setup at SS, func (ps)          +6.1        +5.4
Hold at FF, func (ps)           +3.2        +2.9
=============================== =========== ===========

The recovery alone takes 0.84 mW off release 1.0's power, twice what the
power goal asks. Hold at FF fell by 0.25 ps; which swap moved it was not
read.

5 The 1.1 candidate routed (be-16)
==================================

be-16 routed t3's global-route database with 12 threads in t3's clone,
with nothing else running after its first 80 minutes. The router's passes
followed be-15's closely, and their times set the length of any clean run
on this machine:

========== =========== ============= ============== ===============
Pass       be-16       be-15 (be-9)  be-16 time     be-16 peak
========== =========== ============= ============== ===============
0          26,629      26,986        43 min         24.3 GB
1          4,146       4,152         70 min         28.0 GB
2          3,186       3,357         55 min         28.0 GB
3          241         161           34 min         28.0 GB
4, 5, 6    14, 2, 2    13, 4, 4      10, 6, 2 min   28.0 GB
7          stopped     3 (0 in 8)    over 10 min    28.0 GB
========== =========== ============= ============== ===============

The first four passes took 3 h 22 min at about 11 cores each (pass 1: 12 h
48 min of processor time). be-13 and be-14 routed release 1.0 on 10 threads
in 2 h 05 and 2 h 27 min in all, so the router runs on this machine at
about 0.6 times their speed. The seventh pass, on two violations, ran for
over 10 minutes and was stopped, 3 h 56 min after the route began, to land
between runs. be-16 therefore has no routed database: its ECO stage with the
leakage recovery, its final stage and sign-off were not run.

5.1 The candidate routed again (be-17)
--------------------------------------

be-17 ran ``make final ROUTE_CORES=14`` in t3's clone on t3's global-route
database, with the flow scripts of commit 4f63b0d (the router's steps under
jemalloc, section 6); trial P1 ran beside it on 2 cores for its first
hour, and nothing after that. The router passed the same
counts as be-16 and came clean in pass 7:

========== =========== ============= ============== ==============
Pass       be-17       be-16         be-17 time     be-16 time
========== =========== ============= ============== ==============
0          26,629      26,629        42 min         43 min
1          4,146       4,146         52 min         70 min
2          3,186       3,186         44 min         55 min
3          241         241           27 min         34 min
4          14          14            8 min          10 min
5, 6       2, 2        2, 2          4, 1 min       6, 2 min
7          0           stopped       10 min         over 10 min
========== =========== ============= ============== ==============

The step took 3 h 14 min (``/usr/bin/time``), 39 h 20 min of user time
and 24.1 GB at most (be-16: 28.0 GB); the router's own peak was 23.5 GB.

The ECO stage read the extracted routed database at setup -16.5 ps at SS
(TNS -106.5 ps) and hold -1.7 ps at FF, with 51,562 cells, 9,330.3 um2,
1,433 hold buffers, an SLVT share of 12.3% and a port-register skew of clk
of 26.2 ps at SS; the clk flops arrived at SS from 386.6 to 508.3 ps, a
spread of 121.7 ps, the macro group's 33.0 ps and the port registers'
37.7 ps (the stage's ``figures`` lines, flow extraction). Under jemalloc
the session stopped on signal 11 after the leakage recovery's first round
from SL to L (4,828 swaps kept), and hung in its stack trace until it was
stopped. Run again with the C library's allocator, the same step went on
with the same figures and kept 4,828 swaps from SL to L and 15,546 from L
to R (setup at SS -16.8 ps, hold at FF -1.8 ps). Eleven swaps to SL then
mended setup and five hold buffers mended hold:

.. code-block:: text

   eco: leakage swaps kept: 4828 from SL to L, 15546 from L to R
   eco: 11 cells swapped to SL, 0 endpoints left short
   figures eco setup: setup WNS at SS            5.1 ps
   figures eco setup: SLVT share                 3.0 %
   figures eco hold: hold WNS at FF             10.2 ps
   figures eco hold: cells                    51567
   figures eco hold: cell area               9330.8 um2
   figures eco hold: hold buffers              1438

The hold figure is the flow's, before the route of the five buffers. That
route (13 nets routed again, the router's passes on the whole database)
was at four tenths of its first pass, 608 violations, after 15 min 43 s,
with the session at 30.9 GB (32.9 GB in use on the machine), when it was
stopped to land between runs. be-17 therefore has no ECO-stage database,
no final database and no sign-off run. The ECO stage and the parity ECO therefore run OpenROAD without
jemalloc; only the detailed route keeps it.

6 The router's speed on this machine
====================================

The same router passes cost this machine about twice the processor time
that they cost when release 1.0 was closed. The third closure run's route of
release 1.0 took 18 h 25 min of processor time (2 h 04 min on 10 threads);
be-15 repeated it pass for pass in 38 h 45 min of user time (4 h 25 min,
``/usr/bin/time`` of the step), and be-16's pass 1 alone took 12 h 48 min.
The trials below ran the router on copies of t3's global-route database,
two at a time on 7 threads each, with ``flow/scripts`` as committed and a
trial script outside the project (``detailed_route`` as the flow calls it,
stopped within pass 0). Times are the router's own lines; memory is its
resident size at each step.

=========== ===================================== ============ ===================================
Trial       Change                                Pin access   Pass 0: elapsed and memory at 10,
                                                               20 and 30% (violations at 30%)
=========== ===================================== ============ ===================================
A0          none (beside A1, then B1)             8 min 49 s   3:19, 6:07, 9:21; 8.5, 14.6,
                                                               16.6 GB (6,038)
A1          fill and decap placed after routing   8 min 32 s   3:24, 6:08, 9:10; 8.0, 13.8,
            (beside A0)                                        15.6 GB (6,050)
A2          none (beside J1)                      8 min 06 s   4:02, 7:17, stopped; 8.5, 14.6 GB
J1          OpenROAD with jemalloc (beside A2)    5 min 47 s   3:25, 6:33, 9:54; 8.1, 13.7,
                                                               5.4 GB (6,038)
=========== ===================================== ============ ===================================

- A1: the fill and decap cells (72,598) that ``detail_route_pre.tcl`` places
  ahead of routing cost the router nothing measurable, so they stay there.
- B1 ran a new global route with larger capacity adjustments (M2 0.65, M3
  0.6, M4 0.55, M5 to M7 0.25), to move wires from M2 to M4, which carry
  half their capacity, to M5 to M7 (18, 25 and 1.3%). Its 2D routing
  overflowed and was still in its 18th extra iteration, about a minute
  each, when it was stopped; the router never ran on it. The hot spots
  hold more than those capacities give, so the adjustments stay as they are.
- J1 against A2, side by side: jemalloc gave the same violations at every
  step and about one tenth more speed in pass 0, pin access 1.4 times as
  fast, and gave memory back as workers ended (5.4 GB at three tenths of
  pass 0, where A0 held 16.6 GB). The flow's router steps (detailed route,
  the ECO stage, the parity ECO's netlist step and route) now run OpenROAD
  through ``flow/scripts/openroad_jemalloc.sh``, which preloads Debian's
  libjemalloc2 and stops if it is missing.

- P1 tried the usual cure for crowded pin access, cell padding (2 sites
  each side in global placement, 1 in detailed placement), from t3's
  floorplan. At the tree stage it had 776 more cells than t3 (52,219) and
  9,440.2 against 9,312.3 um2 of cell area, already above the area goal;
  setup at SS read -297.8 against -129.4 ps before repair, hold at FF -14.1
  ps after it, and the flop spread 96.9 against 86.2 ps. It was stopped in
  global route, and the router never ran on it.

Neither change halves the router's time. At this speed the detailed route
alone takes over three hours on 14 threads, so the whole ``make signoff``
still cannot end within six hours here (section 9).

7 Memory and run time
=====================

Measured on this machine (15 cores, 47 GiB, no swap):

============================================ ============ ==============
Step                                         Peak         Time
============================================ ============ ==============
Tree stage (8 threads)                       2.0 GB       14 to 15 min
Global route stage (8 threads)               2.8 GB       28 to 32 min
Detailed route, be-15 (10 threads)           27.3 GB      4 h 18 min, trials beside
Detailed route, be-16 (12 threads)           28.0 GB      3 h 22 min for passes
                                                          0 to 3, alone
Detailed route, be-17 (14 threads,           24.1 GB      3 h 14 min, alone
jemalloc)                                                 after its first hour
Whole ``signoff`` run on be-15               7.9 GB one   33 min, trials
                                             process,     beside
                                             about 15 GB
                                             in all
ECO route, trial eco-12 (14 threads)         29.5 GB      2 h 18 min in be-14
============================================ ============ ==============

With the ECO route and a sign-off run side by side the machine is full
(be-14: 45.7 GiB in use and swap). ``make signoff`` therefore has the ECO
route and every sign-off run take one lock in turn (``MEMORY_LOCK``), and
the frozen level's sign-off runs wait for the ECO route or go before it,
whichever comes first. No run of this record has measured the whole of
``make signoff`` with the lock, nor the ECO route under jemalloc.

8 Where the targets stand
=========================

At global route of t3, the candidate's tree, and on e1 for the leakage
recovery (neither is a signed-off 1.1 figure):

- Spread: 125.7 ps against at most 75 ps, not met by t1, t2 (120.7 ps), t3,
  t4 or t5. The late end is the ``u_issue`` and ``u_select`` stage trees,
  about 93 ps above the flops' mean, which no delay buffer holds back.
- Hold buffers: 1,433 against at most 2,200, met.
- Dummy loads: none kept. One BUFx8 without a load is left on the ungated
  tree, ``clkbuf_bound_46``, with the BUFx4 of the leaf balance ahead of
  it: the slew bound cut ``clknet_leaf_61_clk_regs`` into four groups, and
  the port-register step then moved all three sinks of ``clknet_bound_46``
  to ``clknet_port_10`` (``cts: 3 late port registers of clknet_bound_46
  (3 sinks) moved to clknet_port_10``). The step does not remove a copy
  that it leaves empty; the two buffers stay in the 1.1 candidate.
- Cell area: 9,330.3 um2 against at most 9,400 um2, met at global route.
- Power: release 1.0 with the leakage recovery reads 65.78 mW against at
  most 66.2 mW.

9 What was not done
===================

- No clean ``make signoff`` of the 1.1 flow has run, so neither level of
  release 1.1 is signed off and ``signoff/pending`` keeps both goals. On
  this machine as it runs now, the router needs about twice the processor
  time it needed when release 1.0 was closed (section 6). A clean run then
  needs about 1 h to global route, 3 h 14 min of detailed route on 14
  threads (be-17), the ECO stage (25 minutes to its hold buffers, and then
  a route of the whole database, which be-17's had not ended after 16
  minutes) and the final stage, then the ECO level's
  netlist step and route (2 h 18 min in be-14 at release 1.0's router
  speed) and four sign-off runs of about half an hour each: about ten
  hours, more than the six that ``make signoff`` is meant to fit, and more
  than one session. ``make signoff`` therefore no longer empties the frozen
  block's folder: started again on the same commit, it goes on from the
  frozen block's last finished stage.
- be-17 was stopped in its ECO stage's route of five hold buffers (section
  5.1): no sign-off check has read a 1.1 database, and its power, IR drop,
  slews and slacks at sign-off are not known. Its routed database
  (``5_3_fillcell``) is kept outside the project, so that the stage can be
  run again from it.
- The ECO stage's route session reached 30.9 GB, more than the detailed
  route's 24.1 GB; a sign-off run beside it would not fit the machine.
- The ECO level has not been applied to a 1.1 database, so its cell-area
  goal is still 1.01 times release 1.0's area, and the ``clock_tree`` entry
  of its ``keep`` list has not been judged.
- ``make signoff`` with the memory lock has not run as a whole, and the
  ECO route's memory under jemalloc was not measured (it now runs without
  it).
- The unloaded ``clkbuf_bound_46`` and the balance buffer ahead of it stay
  in the candidate (section 8).
