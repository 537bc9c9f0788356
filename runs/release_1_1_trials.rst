=====================================================
Release 1.1: reading of the release 1.0 tree, trials
=====================================================

Release 1.1 reworks the clock tree to recover area, power and hold buffers
from release 1.0 (commit d807ac9). This record gives the reading of the
release 1.0 tree, the trials judged at the tree and at global route so far,
and what is open. No 1.1 database has been routed yet, and neither level of
release 1.1 is signed off.

1 Runs
======

========= ============================================== =====================================
Run       What                                           Databases read here
========= ============================================== =====================================
be-15     ``make final ROUTE_CORES=10`` in a clean clone  ``4_cts``, ``5_1_grt``; routed and
          of b26c00d, whose flow is release 1.0's         through the ECO stage, stopped at
          (b26c00d adds only the two 1.1 goals and the    the final stage (section 5)
          pending rows)
t1        be-15's placement; tree and global route with   ``4_cts``, ``5_1_grt``
          no dummy loads and a buffer of its own for a
          leaf cut into more than two groups
t2        as t1, with the leaf balance and the scan       ``4_cts``, ``5_1_grt``
          chains reordered by leaf (the flow of the
          commit that adds this record)
========= ============================================== =====================================

Each trial ran ``make grt`` in a clone of the working tree with be-15's build
folder up to placement copied in, so every trial starts from the same
placement. be-15's tree and global-route figures equal be-9's to the tenth
of a picosecond (flop spread 143.3 ps, 3,177 hold buffers, 9,503.3 um2).

2 Reading of release 1.0 (be-15)
================================

``make clock_report`` (``flow/scripts/report_clock_tree.tcl``) writes the
figures below from a stage's database: flop arrival spread and histogram,
dummy loads by tree level, hold buffers by class, and leakage by threshold
voltage flavour.

2.1 Clock arrival
-----------------

On be-15's tree (``4_cts``, parasitics from placement with the platform's
clock wire model) the clk flops arrive at SS from 412.0 to 581.4 ps. The
874 flops of the ungated register tree arrive earliest (mean 428.7 ps), 45 ps
before the gated flops' mean (473.2 ps). The latest are the ``u_select``
stage flops ``op_p2[49]`` to ``[60]`` (578 to 581 ps), on the split leaves
of ``clkbuf_1_0_0_u_select.stage_clk``, whose copies hang on the one input
net of the original leaf buffer (third closure run's record, section 6).
The flow's own figures at global route give the same picture: flops 423.0
to 566.3 ps, spread 143.3 ps.

2.2 Dummy loads
---------------

The tree builder left 746 dummy loads (buffers and inverters whose output
drives nothing) on be-15's tree: 725 on leaf nets below clock gates (tree
levels 5 to 10, most at 8 and 9, beside 2 to 16 flops), 11 on branch nets
of gated trees, among them nets of the leaf slew bound's copies, 8 on
branch nets of the ungated tree (levels 3, 4 and 9) and 5 on its leaf nets.
Each adds input capacitance to a net with fewer loads than its siblings, so
that leaves of one level see one load. They are inverters and buffers of all
three flavours; 297 are SLVT cells (INVx3, INVx4, INVx8 and CKINVDCx5p33 of
the SL flavour). Trial t1 builds the tree without them
(``-dont_use_dummy_load``); no dummy load is kept, so none needs a reason.

2.3 Hold buffers
----------------

Hold buffers by class, on trial t2's global-route database (2,684 buffers
on 2,001 endpoints), with the endpoint's worst hold path at FF. The launch
and capture flops share a leaf buffer, a clock gate (different leaves under
one gate) or only a higher branch. The figures are means of the class: skew
is how much later the capture clock arrives than the launch clock with the
derates set to 1, derate what the 5% derates add after the common path's
pessimism is removed. The report read the global route's guides in a
session of its own, from which the tool does not estimate parasitics
(warning GRT-0008), so its delays are not the global route's: it reads
slacks below the flow's (the flow's global-route hold WNS at FF is +10.6
ps). Its classes and counts stand; its picoseconds are indications only.
The script now estimates from placement where no SPEF is given, and says
so in the report's first line.

============= ============== ========== ======== ===== ====== ============
Endpoint      Launch and     Endpoints  Buffers  Skew  Derate Hold time
              capture share
============= ============== ========== ======== ===== ====== ============
D             higher branch  272        436      32.7  18.6   4.9
D             input port     368        1,202    158.2 7.5    4.3
D             leaf           17         32       16.6  36.2   4.9
SI            higher branch  647        891      20.5  22.3   4.8
SI            clock gate     54         62       27.2  27.7   4.9
SI            input port     8          35       153.7 7.3    4.3
macro input   macro          122        366      73.0  17.7   50.0
============= ============== ========== ======== ===== ====== ============

The 8 ps uncertainty adds to every row. Three paths of each class are in
the report (``clock_tree_5_1_grt.txt``); for example
``u_tex.g_warp[21].park_va_q[37]`` to ``u_tex.replay_pick[12]/SI`` (3
buffers, skew 62.4 ps, derate 17.4 ps) and ``tex_req_va[1]`` to
``u_tex.g_input[1].va_q[1]/D`` (5 buffers). What they say:

- Input ports take 1,237 buffer counts, 41% of the 3,024, three to five
  a path:
  the port budgets count from the mean clock arrival, and these registers
  capture 150 ps and more after the port's reference. The port budgets stay
  as released, so this class falls only where the port registers come
  earlier, which the port-register skew target forbids beyond its bar.
- Scan inputs take 988 counts. No scan input whose launch flop shares its leaf
  needs a buffer; 647 step from one clock gate's flops to another's, or
  between the ungated and a gated tree, where skew and derate add about
  43 ps, and 54 between leaves of one gate. The
  chains keep each gate's flops together, and the order of the gate
  segments decides the sign of each step's skew.
- The macros' inputs take 366 counts, for their 50 ps hold time.

A buffer counts once for each endpoint that it serves, so the buffer
column adds up to more than the buffers (3,024 against 2,684 on t2).

The same report on be-15's global-route database, release 1.0's own, ran
after the script took its parasitics from placement with the platform's
wire models (its skews and derates are larger than the global route's):

============= ============== ========== ======== ===== ======
Endpoint      Launch and     Endpoints  Buffers  Skew  Derate
              capture share
============= ============== ========== ======== ===== ======
D             higher branch  345        909      51.8  40.1
D             input port     368        1,177    308.9 15.0
SI            higher branch  665        988      32.4  48.9
SI            clock gate     136        146      40.6  58.5
SI            leaf           1          1        41.3  62.3
SI            input port     8          40       303.4 14.8
macro input   macro          97         331      54.3  32.1
============= ============== ========== ======== ===== ======

Against release 1.0, t2's tree takes 473 fewer buffer counts on functional
D paths across branches and 187 fewer on scan inputs; the input-port and
macro classes change little (1,177 to 1,202 and 331 to 366).

2.4 Leakage and the clock network's power
-----------------------------------------

On t2's global-route database, at SS with the tool's default activity (not
the workload's), the standard cells leak 0.969 mW: LVT 0.581 mW, SLVT
0.353 mW, RVT 0.035 mW; the macros leak 1.805 mW. SLVT cells are 12.1% of
the cells and 36% of the standard cells' leakage. The clock network's cells
(buffers, clock gates and dummy loads of the tree) take 3.885 mW of the
56.959 mW that the tool gives with its default activity, 6.8%. The clock
network's share, read with the same parasitics as the hold classes, is an
indication only; its share of signoff's workload figure was not read: signoff's power
check was not run in this session.

3 Trials
========

Global-route figures from each run's ``5_1_grt`` log (``figures grt`` and
``figures clock`` lines, flow SDC, global-route parasitics). Spread is at SS.

=================================== ========= ========= =========
Figure                              be-15     t1        t2
=================================== ========= ========= =========
Flop arrival spread at SS (ps)      143.3     159.7     120.7
Macro group spread at SS (ps)       37.0      55.5      23.1
Port-register group spread (ps)     37.1      43.7      26.8
Port-register skew of clk (ps)      24.5      27.3      21.3
Hold buffers                        3,177     2,827     2,684
Dummy loads                         746       0         0
Cell area (um2)                     9,503.3   9,374.2   9,386.6
Setup WNS at SS (ps)                +17.0     +17.3     +16.4
Hold WNS at FF (ps)                 +9.8      +11.0     +10.6
=================================== ========= ========= =========

``make clock_report`` finds one buffer with no load on t2's tree, a BUFx8 on
a level-11 branch of the ungated tree; its source was not traced.

**t1: no dummy loads, a buffer of its own for a leaf cut into more than two
groups.** The area fell by 129 um2 and the hold buffers by 350, but the
spread rose to 159.7 ps: the new buffer puts the split leaves' flops one
level lower, and the ``u_issue`` and ``u_select`` stage leaves, whose flops
lie 75 to 115 um apart, stayed the latest (``u_issue.op_p1[106]`` 566.5 ps
on the tree stage's reading with the platform's clock wire model).

**t2: t1 and the leaf balance and scan chains by leaf** (the flow of this
commit; ``clock_stages.tcl``, ``scan_restitch.tcl``):

.. code-block:: text

   cts: balance round 1: flops at SS 410.7 to 571.9 ps, mean 472.8 ps, spread 161.2 ps; 118 early leaves delayed, 42 leaves late
   cts: balance round 2: flops at SS 433.9 to 571.9 ps, mean 475.3 ps, spread 138.0 ps; 45 early leaves delayed, 24 leaves late
   cts: balance round 3: flops at SS 451.9 to 571.9 ps, mean 476.5 ps, spread 120.0 ps; 16 early leaves delayed, 21 leaves late
   cts: balance after 3 rounds: flops at SS 452.6 to 571.9 ps, mean 476.8 ps, spread 119.3 ps
   scan restitch: 12214 chain elements, 8899 moved, 7 repair buffers removed, chains in build/kildare_tlb/reports/asap7/kildare_tlb/base/scan_chains.txt

The balance delays 179 early leaves and brought the early end from 410.7 to
452.6 ps on the tree stage's reading; at global route the spread fell to
120.7 ps, the macro and port-register groups to 23.1 and 26.8 ps. A first
run of t2 also hung each late leaf one level up the tree: the longer net of
the level above made those leaves later still (latest flop 572, then 607,
653 and 739 ps after three rounds), and that step was taken out. The scan
chains reordered by leaf brought the hold buffers from 2,827 to 2,684.

4 Where the targets stand
=========================

Against the targets, at global route of t2 (none of these is a routed or
signed-off figure):

- Spread: 120.7 ps against at most 75 ps, not met. The late end is the
  split leaves of the ``u_issue`` and ``u_select`` stage trees (latest
  ``u_issue.op_p1[106]``, 556.3 ps, behind ``clkbuf_bound_20``).
- Macro and port-register groups: 23.1 and 26.8 ps against 36.1 and 38.7
  ps, met.
- Hold buffers: 2,684 against at most 2,200, not met.
- Dummy loads: none kept, met.
- Cell area: 9,386.6 um2 against at most 9,400 um2, met at global route by
  13.4 um2; be-9's area did not change after global route.
- Power, slews, IR drop, SLVT share and the sign-off slacks: not read on a
  1.1 database yet.

The next trial, not yet in the flow, orders each chain's gate segments
and each segment's leaves from the latest clock to the earliest,
so that every step between gates meets an earlier clock (the 647 scan
inputs of section 2.3). The late leaves need a cause of their own: every
structural remedy tried so far (a buffer at the groups' centre, hanging the
leaf a level up) made them later.

5 What was not done
===================

- be-15's detailed route ended with no violation, pass for pass as be-9
  (26,986, 4,152, 3,357, 161, 13, 4, 4, 3 and 0), in 4 h 18 min on 10
  threads with the trials beside it, peak 27.3 GB; its ECO stage made the
  same 13 Vt swaps. Its final stage was stopped to leave the machine
  between runs. The reading of the routed release 1.0 database, asked for
  before any change, is therefore still open: the arrivals and dummy loads
  above are read on be-15's tree, and the hold classes on the
  global-route databases of be-15 and t2.
- No 1.1 database has been routed; signoff was not run on any database in
  this session.
- ``make signoff`` has not been changed for memory: the peaks of its
  branches have not been measured on this machine type yet.
