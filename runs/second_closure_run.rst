Closure runs be-6, be-7 and be-8
================================

1 Design and runs
-----------------

Run be-7 is one ``make signoff ROUTE_CORES=10`` from a clean clone of commit
94475f1, with an empty build folder. It took 2 hours 48 minutes: 19 minutes
from synthesis to global route on 8 threads, 1 hour 56 minutes of detailed
routing on 10 threads, then fill, the ECO stage, the final stage, the views,
the ``signoff`` run and the project's checks. Run be-6 was the same
``make signoff`` of commit c2d9cd4 and 7d06e05. It reached detailed routing
(6 violations after 2 hours) and was lost with its machine before it wrote a
database. Its tree and global-route figures are those of be-7, to the tenth
of a picosecond, so the flow repeats exactly on 8 threads.

Both runs carry three changes against be-5, each aimed at a row that be-5
left open:

- leaf clusters of 16 sinks within 30 um (be-5: 30 within 50 um), for the
  clock slew at TT
- the port registers judged again at global route with its own
  parasitics, for the port-register skew
- the scan inputs' minimum input delay taken 10 ps earlier in the flow's own
  constraints, for hold at FF

2 Clock tree
------------

The tree stage's figures at SS with placement parasitics are nearly those of
be-5. Global route shows the difference: with be-5's larger clusters the
flops' mean arrival rose from 440 to 544 ps and their spread from 81 to
149 ps, with be-6's from 440 to 466 ps and from 81 to 91 ps.

================================= ============== ==============
Clock arrival at SS               be-5           be-6, be-7
================================= ============== ==============
Flops after the tree, mean        440.1 ps       440.1 ps
Flops after the tree, spread      80.5 ps        80.5 ps
Macros after the tree, spread     28.1 ps        22.6 ps
Flops at global route, mean       544.1 ps       466.2 ps
Flops at global route, spread     149.1 ps       91.4 ps
Port registers at global route    75.3 ps        28.9 ps
Hold buffers after the tree       2,362          2,368
Hold buffers after global route   3,566          2,627
================================= ============== ==============

3 Port registers at global route
--------------------------------

The global-route stage now measures every port register's clock arrival
against the mean at SS and FF with global-route parasitics, and moves a
register that is more than 30 ps early behind delay buffers (specification,
section 13.3). The step was tried on be-5's tree, from its ``4_cts.odb``, in
a global-route stage of its own:

- One BUFx2 a round, made in the database directly, moved the registers by
  only 10 to 28 ps a round, and the repair after the step stopped on
  EST-0104 (inconsistent parasitics state).
- Four BUFx2 in a chain moved them from -75 ps to +40 ps, and the repair
  stopped again.
- With the resizer's ``insert_buffer``, one buffer for each 25 ps beyond
  10 ps, two rounds put 27 buffers in and the repair ran to its end:

.. code-block:: text

   grt: round 1, 14 sinks of clknet_leaf_12_clk_regs at -74.6 ps moved behind 3 buffers to clknet_port_grt_1_8_214127
   grt: round 2, 6 sinks of clknet_port_grt_1_7_114124 at -31.0 ps moved behind 1 buffers to clknet_port_grt_2_1_014131
   grt: 27 delay buffers for port registers
   figures grt: setup WNS at SS           17.0 ps
   figures grt: hold WNS at FF            11.0 ps
   figures grt: port-register skew of clk at slow   17.5 ps from the mean
   figures grt: port-register skew of clk at fast   29.5 ps from the mean

On the tree of be-6 and be-7 no register was more than 30 ps from the mean
at global route (28.9 ps at SS, 26.5 ps at FF), so the step added no buffer:

.. code-block:: text

   grt: 0 delay buffers for port registers
   figures grt: setup WNS at SS           17.1 ps
   figures grt: hold WNS at FF            11.0 ps

be-6 ran the step of c2d9cd4, which builds its buffers in the database, and
be-7 the step of 4675c55, which builds them with ``insert_buffer``. Neither
added a buffer, and both gave the same figures.

4 Scan input hold
-----------------

In be-5 sign-off read the hold of three scan input paths at FF 8.6 ps below
the flow's extraction (-4.5 against +4.1 ps). The flow's constraints now take
the scan inputs' minimum input delay 10 ps earlier, so repair at the tree and
at global route leaves those paths 21 ps.

5 ECO stage
-----------

On be-5 the hold step's detailed route reworked the whole design in its first
pass (26 minutes, 2,284 violations), however few nets had changed. The hold
step now runs only if the extracted design misses hold at either corner
(``ECO_HOLD_GATE`` = 0), and the Vt swaps for setup, which keep every wire,
run as before.

Detailed routing ended with no violation in its ninth pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.  Number of violations = 25838.
   [INFO DRT-0195] Start 4th optimization iteration.  Number of violations = 9.
   [INFO DRT-0195] Start 8th guides tiles iteration.  Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:26:38, elapsed time = 01:56:19, peak = 27105.93 (MB)

The flow's extraction of the routed design read setup 37 ps below global
route (-20.1 ps at SS, 3 endpoints) and hold +1.8 ps at FF. Hold met, so the
hold step did not run. Seven Vt swaps, which keep every wire, mended setup:

.. code-block:: text

   eco: place9296 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, u_lsu.g_warp[21].filter_size_q[1]$_DFF_P_/D -20.1 -> -8.7 ps
   eco: _74507_ OA22x2_ASAP7_75t_R -> OA22x2_ASAP7_75t_SL, u_lsu.g_warp[21].filter_size_q[1]$_DFF_P_/D -6.1 -> 4.8 ps
   eco: _70162_ AO221x1_ASAP7_75t_R -> AO221x1_ASAP7_75t_SL, u_miss_queue.event_fill[0]$_SDFF_PN0_/D 1.6 -> 9.6 ps
   eco: 7 cells swapped to SL, 0 endpoints left short
   figures eco after: setup WNS at SS            5.3 ps

6 Sign-off
----------

The whole ``signoff`` run of ``make signoff`` ended in SIGNOFF FAIL on two
checks. Every miss that be-5 left in ``signoff/pending`` except the clock
slew at TT was gone, so the ``slack`` and ``clocks`` checks failed on the
rows themselves:

.. code-block:: text

   FAIL  slack        42 of 44 items passed, 173 s
           fail pending/hold/func/FF: nothing fails under the pending row kildare_tlb:slack:hold/func/FF: remove the row
   FAIL  clocks       14 of 19 items passed, 529 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row kildare_tlb:clocks:port_skew/func/SS/clk: remove the row
           fail slew/func/TT: 81.219 ps (at most 60), u_lsu.g_warp[8].filter_vpn_q[8]$_DFF_P_/CLK; 48 of 12218 pins over
   SIGNOFF FAIL kildare_tlb (not signed off): 26 passed; failed: slack, clocks

Every project check passed. The stale rows were removed and the clock slew
rows renewed with be-7's figure. A ``signoff run --record`` on the same build
had passed its slack, LVS and several other checks when the machine was
lost, so ``runs/signoff.csv`` was not renewed from be-7; the figures below
are those of the ``signoff`` run inside ``make signoff``. The sign-off
figures of be-7 are compared with be-5 ECO 1 in the following table.

================================= ================ ================
Sign-off figure                   be-5 ECO 1       be-7
================================= ================ ================
Setup at SS, func                 +6.5 ps          +5.3 ps
Setup at TT, func                 +173.0 ps        +168.7 ps
Setup at FF, func                 +230.8 ps        +240.5 ps
Hold at FF, func and shift        -4.5 ps          +5.1 ps
Hold at TT, func and shift        +14.9 ps         +16.7 ps
Hold at SS, func and shift        +24.3 ps         +29.0 ps
Clock latency at SS (clk)         467.2 ps         412.8 ps
Clock skew at SS (clk)            125.0 ps         77.0 ps
Port-register skew at SS          69.0 ps          27.0 ps
Clock slew at TT                  91.2 ps          81.2 ps
Cells, cell area                  54,211, 9,510.5  53,220, 9,438.2
                                  um2              um2
================================= ================ ================

Power in be-7 is 66.4 mW at TT on the bench workload, 58.2 mW of it the
macros' Liberty figure, and the static IR drop 0.92% (5.8 mV). DRC and LVS
pass.

7 What is open
--------------

Clock slew at TT is the one open row. The five leaf nets over the limit are
each driven by a BUFx24 whose output slew is 11 to 12 ps, so the rise comes
from the wire, not the driver. They carry 12 to 17 sinks over about 100 um
of routed wire, mostly on M3 and M4:

.. code-block:: text

   clknet_2_2__leaf_u_lsu.g_warp[8].filter_clk   12 sinks  32 x 27 um  out_slew 12.1  worst_sink 81.2 ps  M3 33.0, M2 12.6, M4 20.7, M5 21.8, M6 8.1 um
   clknet_3_0__leaf_u_select.stage_clk           12 sinks  71 x 4 um   out_slew 11.7  worst_sink 67.1 ps  M4 70.1, M3 5.8, M2 2.5 um

The tree stage judges its leaves at SS with wire estimates on M5, where
these nets looked short enough. The next tree must bound the routed length
of a leaf (a smaller cluster diameter for the gated branches, or a leaf
split where its estimated length exceeds about 60 um), and judge the clock
slew at TT as well. That needs a new tree and a new detailed route, which
did not fit here. No wire-free ECO mends it, since a stronger driver does
not shorten the wire.

8 Run be-8
----------

Run be-8 was the same ``make signoff ROUTE_CORES=10`` of 94475f1 on a new
machine, to rebuild the lost database. Its tree and global-route figures
equal be-7's to the tenth of a picosecond (tree: setup +17.9 ps at SS, hold
-8.0 ps at FF, 2,368 hold buffers; global route: setup +17.1 ps, hold
+11.0 ps, 2,627 hold buffers, 53,220 cells). It was stopped after 1 hour 18
minutes of detailed routing, once the leaf slew bound of the next run had been
judged at global route on its placement (``runs/third_closure_run.rst``).
