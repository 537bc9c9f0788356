=============================================
The sharing rule laid out: run be-19
=============================================

Run be-19 builds the frozen block from the RTL with the sharing rule of free
miss queue entries (interface, section 7.8). It is the first layout of that
rule. The record gives:

- the run and its stages;
- the hold repair that its ECO stage needed;
- the frozen level's figures against be-18's;
- the frozen level's sign-off;
- the cell area that the rule costs, and the cheaper forms of it that were
  measured and not taken.

The ECO level was not built in this run (section 6).

1 The run
=========

be-19 was started as ``make final ROUTE_CORES=13`` at 19:52 UTC, in a clean
clone of commit ed0a8f6 with an empty build folder. It stopped after the
frozen block's final stage. The ECO level's sign-off configuration names
the frozen cells that the ECO removes from the final database, and those
were not yet known.

The run built the block to its detailed route with no stop. The ECO stage
then found one hold miss at FF (section 2), and it was stopped three times
while its hold repair was changed:

- commit f15caf3 adds hold repair by swaps to a slower flavour;
- commit e1ad9eb sets the router's pass limit;
- commit a582285 lets the hold swaps slow the capturing register.

After each commit the clone was brought to that commit and ``make final``
was started again in the same folder. Between ed0a8f6 and a582285 no input
of a stage before the ECO stage changed, so synthesis, floorplan,
placement, tree, global route and detailed route kept their databases.

The changed inputs were:

- ``route_eco.tcl``;
- the ``eco`` section of ``flow/config.mk``;
- the ECO level's scripts;
- the documents.

The ECO stage of a582285 and the final stage then ran to the end. The frozen
level's views, record run, release run and project checks followed as
``make signoff_frozen`` at a582285 (section 4).

==================== =========== ===========================================
Stage                Time        Notes
==================== =========== ===========================================
Synthesis            2 min       50,097 cells
Floorplan, placement 5 min
Clock tree           9 min       tree, port-register balance, repair
Global route         11 min      repair, no overflow
Detailed route       1 h 30 min  27,261, 4,552, 3,680, 157, 3, 2, 2 and 0
                                 violations; 24.0 GB
ECO stage            12 min      the last start: leakage recovery, 12 setup
                                 swaps, 3 hold swaps, no hold buffer, so no
                                 new route
Final stage          6 min       reports, SPEF, GDS
==================== =========== ===========================================

2 The ECO stage's hold repair
=============================

The routed and extracted design met setup after the ECO stage's swaps
(+5.1 ps at SS), but missed hold at FF by 0.6 ps on one endpoint,
``u_lsu.g_warp[2].filter_vpn_q[1]/SI``. Its path runs from the port
``scan_in[7]`` through the hold buffer ``hold12419`` and the port buffer,
both RVT BUFx2. The flow's SDC gives the scan inputs 10 ps more hold than
sign-off's.

The stage's hold step inserted buffers with ``repair_timing`` and routed
the changed nets. The router's first pass covers the whole design, and it
did not converge:

- its first four passes ended at 2,488, 2,454, 3,947 and 3,907 violations;
- each pass took about 14 minutes;
- the session held up to 36.8 GB;
- with the limit of six passes that the stage had, it would have written
  the database with violations.

It was stopped in its fifth pass.

Commit f15caf3 makes the stage try swaps to a slower flavour before any
buffer. For each endpoint below the hold margin at FF, cells on the worst
path go one flavour slower, one at a time. A swap stays only if:

- the endpoint gains;
- setup and slew are no worse;
- the SPEF, read again after the swap, confirms it.

It mended two endpoints below the 10 ps margin:

- ``u_issue.seq_drain/D``, +7.3 to +11.3 ps, with ``input237`` to RVT;
- ``u_issue.op_p1[105]/SI``, +8.6 to +16.9 ps, with ``u_lsu.rsp_pa[25]`` to
  RVT.

It could not mend the miss, since every cell on that path is RVT already.
Its buffers then led to the same route, which was stopped in its first
pass. Commit e1ad9eb's limit of 64 passes was started and stopped in the
same way.

An STA session on the routed database tried the capturing register in
each flavour, with the SPEF read again after each swap:

============== ==============
Flavour        Hold at FF (ps)
============== ==============
RVT            +2.5
LVT (routed)   -0.6
SLVT           -5.1
============== ==============

Commit a582285 adds the capturing register to the swaps. The last start
swapped it to RVT and left the worst hold at FF at +2.5 ps, above the stage's
gate of 0. There was no hold buffer and no new route. Two endpoints stay
below the 10 ps margin: the miss at +2.5 ps and
``u_tex.g_warp[19].park_va_q[2]/SI`` at +10.0 ps.

3 Figures of the frozen block
=============================

The frozen block's figures are given in the following table, beside
be-18's (``release_1_1_signoff.rst``), from the flow's reports at each
stage.

=================================== ============ ============
Figure                              be-18        be-19
=================================== ============ ============
RTL                                 09451f3      ed0a8f6
Synthesized cells                   48,425       50,097
Synthesized area with macros (um2)  12,568.8     12,729.7
Placed cells / area (um2)           48,460 /     50,238 /
                                    8,638.8      8,803.5
Tree stage cell area (um2)          9,444.3      9,628.8
Global route cell area (um2)        9,486.8      9,686.9
Final cells                         52,955       55,136
Final cell area (um2)               9,486.8      9,686.9
Hold buffers                        1,569        1,850
SLVT share of cells                 3.4%         2.5%
Setup WNS at SS, final (ps)         +5.3         +5.1
Hold WNS at FF, final (ps)          +1.9         +2.5
=================================== ============ ============

The rule takes the final cell area up by 200.1 um2 (2.1%), against 164.7 um2
at placement:

- repair from placement to the final database adds 35.4 um2 more than
  for be-18 (883.4 against 848.0 um2);
- the hold buffers rise by 281.

4 Sign-off of the frozen level
==============================

``make signoff_frozen`` ran at a582285 in be-19's folder from 00:27 UTC: the
views, the record run, the release run and the 13 project checks.

The record run (``signoff run signoff/kildare_tlb.toml --record``) ended in
SIGNOFF OPEN: 25 checks passed, with gatesim and goals open. It wrote
the ``kildare_tlb`` rows of ``runs/signoff.csv``.

Gatesim: 22 of 24 items passed. The two ``scenarios`` items, on the
synthesized and the final netlist, failed on every seed as in be-18. The
bench reads ``lsu_req_ready``, ``tex_req_ready`` and ``mmu_fill_ready``
still high right after ``rst_n`` falls in test mode (cycle 18,230).
These are the ``tool:`` rows of ``signoff/pending``, tried again here.

Goals: 6 of 7 passed. The cell area, 9,686.9 um2 against at most 9,400,
is pending.

The sign-off figures, against be-18's record run:

=================================== ============ ============
Figure (sign-off)                   be-18        be-19
=================================== ============ ============
Synthesized cells (sign-off count)  48,411       50,083
Cell area (um2)                     9,486.80     9,686.91
Setup at SS, func (ps)              +5.3         +5.1
Hold at FF, func (ps)               +4.5         +10.2
Port-register skew (ps)             45.3         34.2
Clock slew (ps)                     41.9         58.8
Clock latency, skew at SS (ps)      421.5, 123.7 437.9, 151.6
Power (mW)                          66.03        66.12
Leakage (mW)                        2.33         2.32
Clock power (mW)                    3.63         3.69
IR drop                             0.92%        0.92%
Wire length (um)                    558,247      574,541
=================================== ============ ============

Power stays within the release 1.1 goal of 66.2 mW, with 0.08 mW to spare.
The clock slew is 1.2 ps under its limit of 60 ps; the cause of the rise
from 41.9 ps was not traced.

The release run (``signoff run --release``) ended in SIGNOFF FAIL: 26
checks passed, and gatesim and goals failed on the same items, as they
must in a release run while items are open.

All 13 project checks of the frozen level passed, each bad case failing as
it must. ``make signoff_frozen`` took 36 min 23 s with a largest resident
size of 8.0 GB (``/usr/bin/time``), and exited with status 2 from the
release run's verdict.

5 The cell area of the sharing rule
===================================

The frozen level's goal is a cell area of at most 9,400 um2, and be-18 missed
it at 9,486.80 um2. be-19 misses it at 9,686.9 um2.

5.1 Where the rule's area lies
------------------------------

Each module was synthesized on its own, with the flow's ABC script and
clock period, at SS:

================ ======================== ========================
Module           09451f3 (be-18)          ed0a8f6 (sharing rule)
================ ======================== ========================
tlb_l1_resolve   286 cells, 40.9 um2      997 cells, 114.7 um2
tlb_port (one)   10,939 cells, 1,894.6    11,945 cells, 1,973.3
================ ======================== ========================

The rule's area falls in three parts:

- The admission test, formed at P2 for each outcome of the miss in P3,
  costs about 74 um2 in the resolve. The masks of the warps between the
  rotation point and the miss's warp are 47 um2 of it (the test with them
  removed synthesizes to 67.7 um2).
- The turn holder's pick costs about 29 um2 for each port. This is the
  32-warp rotating pick and the wake, synthesized as a module of its own.
- The 75 new flops are scan flops of 0.3645 um2 each, 27.3 um2 in all.

At the scale of these changes the flow's own synthesis is chaotic. A change
that saves 29 um2 in the resolve alone gave 50,617 cells and 12,753.6 um2 at
the top, against 50,097 and 12,729.7. ABC mapped the whole design again, and
the counts of OA22, XOR2, XNOR2 and OAI22 cells moved by hundreds.

5.2 Cheaper forms measured
--------------------------

The admission test made at P3 is the question "is the miss's warp its
port's turn holder now", read from the retried flops and the rotation
point. A probe in a copy of the bench compared it with the P2-formed
register on every miss of the twelve bench runs. It found no mismatch in
26,087 misses, 21,642 of them with retried warps on the port.

It saves about 29 um2 in the resolve but puts the test into the allocate
path:

- at placement (the CI database of ed0a8f6) the admission register reaches
  ``u_miss_queue.event_fill`` with 351.8 ps of slack at SS, from an
  arrival of 210 ps;
- the P2 test's own path, from ``turn_last`` to the register, takes
  821 ps;
- by that estimate (the P2 test's arrival before its last selection, plus
  the 451 ps from the register to ``event_fill``) the P3 test would leave
  the path about 58 ps short of the clock. It was not placed.

The other form registers the turn holder of the next state in each port,
32 flops each. The resolve then reads it at P3, and the P2 test and its
register go. All twelve bench runs gave logs identical to ed0a8f6's. The
figures:

================================== ============ ============
Figure                             ed0a8f6      Registered holder
================================== ============ ============
Synthesized cells                  50,097       49,752
Synthesized area with macros (um2) 12,729.7     12,708.2
Placed cells                       50,238       50,157
Placed cell area (um2)             8,803.5      8,816.8
Setup WNS at SS, placement (ps)    +26.1        +14.4
================================== ============ ============

It is larger and slower at placement, so it was not taken.

5.3 What follows
----------------

A bounded sharing rule keeps a retried bit for each port and warp (64 scan
flops, 23.3 um2) and a pick for each port (about 58 um2). be-18's 9,486.80
um2 held neither. The rule's logic cannot be brought under that figure
without removing area elsewhere.

The goal stays missed, and is listed in ``signoff/pending`` with be-19's
figure.

6 What failed or was not checked
================================

- The ECO level has not been built on be-19's database. Its new setup
  step, slew repair and route check ran only as trials on copies of
  be-18's ECO database. It was started once on be-19's database, as
  ``make signoff_eco ECO_CORES=12`` at 99fcc69 in be-19's folder at 01:49
  UTC (section 7), and stopped.
- The hold miss at FF was mended by a flavour swap to +2.5 ps in the flow's
  extraction, below the 10 ps margin that the hold buffers aim for.
- The capturing-register swap was tried on the one endpoint that needed it.
- The hold route of the whole design was not run to its end, so whether it
  converges is not known.
- The equivalence of the P3 admission test with the P2 register rests on
  the bench's twelve runs, not on a proof.
- The registered-holder form was placed only, with two threads.

7 The ECO level started on be-19
================================

``make signoff_eco ECO_CORES=12`` at 99fcc69 ran in be-19's folder from
01:49 UTC, with the frozen level's databases in place and its sign-off
records kept. The netlist change used 8 spare gates and 261 new cells,
removed 136 frozen cells (cell area 9,704.4 um2, +0.18%), and left 725
nets to route; its placement estimate read setup -65.7 ps at SS and hold
-22.2 ps at FF.

The first route round routed the 725 nets beside 37,854 fixed
neighbours. Its router was started again twice, once for each of two pins
without an access point (the scan enables of
``u_tex.g_warp[31].filter_vpn_q[33]`` and ``u_way4k_0.ppn[17]``), and then
read 8,196 violations after
its first pass (21 min) and 4,156 after its second (19 min), at 29.9 GB.
It was stopped at 03:32 UTC in the third pass, to free the machine for
the routed trial of the clock balance (``runs/clock_spread.rst``).

The router's log of be-18's first round, read again, gives passes of
19 and 20 min (4,496 and 577 violations) and 80 min for the round, so
be-19's passes were as long as be-18's; the figure of about 6 min that
this section first gave was wrong. The two starts that the pins without
an access point cost (about 10 and 40 min of passes) made be-19's round
the longer one.

