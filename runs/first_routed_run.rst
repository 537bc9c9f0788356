First routed run
================

1 Design and run
----------------

Run be-3 built commit cc75d68 (RTL of 940470e, 20 L0 entries) with ``make
final`` in one build folder, eight threads a stage. It is the first run
taken into detailed routing. Three changes from run be-2 went into it, each
found on the tree of be-2 or in a first attempt of this run, as described
below: scan chains ordered by clock gate, port registers moved to buffers of
their own, and a buffer tree for the scan enable.

2 Hold buffers and the scan order
---------------------------------

In be-2, hold repair at FF inserted about 10,500 buffers, most of them on
scan inputs. A chain ordered by location alone went from branch to branch of
the gated tree at almost every stage, and the gated branches arrive up to
100 ps apart at FF:

.. code-block:: text

   227.4  227.4   clock network delay (propagated)
    0.0  227.4 ^ u_regs.rdata[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   31.4  258.8 v u_regs.rdata[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.2  259.1 v u_lsu.filter_valid[29]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
   322.3  322.3   clock network delay (propagated)
          -78.0   slack (VIOLATED)

The stitching script now keeps the flops of each of the 203 clock gates
together within a chain, and puts the ungated flops, whose branch is the
earliest, at the end of each chain. The scan shift simulation passes on the
new chains.

3 Port registers and macro clocks
---------------------------------

The macros' clock pins are hung on the register tree after it is built, by a
copy of the nearest leaf buffer on that leaf's input net. Six macros hung on
one such net (the 64 KB and 2 MB ways) made every leaf behind it late, and
four port registers on one of those leaves were 47.5 to 49.4 ps after the
mean clock arrival at SS. A
step after the tree now moves each group of port registers that lies more
than 20 ps from the mean to a buffer of its own, and measures again:

.. code-block:: text

   cts: 1 late port registers of clknet_leaf_4_clk_regs moved to clknet_port_0, +33.7 to +33.7 ps
   cts: 4 late port registers of clknet_leaf_13_clk_regs moved to clknet_port_1, +47.5 to +49.4 ps
   cts: clknet_port_0 at -24.6 ps, delayed by clknet_port_0_1
   cts: clknet_port_1 at -34.3 ps, delayed by clknet_port_1_1

A copy one level up the tree came out 56 ps early, so one more buffer was
added. The other registers beyond 20 ps are response registers behind the
ports' clock gates (up to +26 ps), which the step leaves in place.

Two other ways of clocking the macros were tried on the same tree in single
sessions and dropped: one BUFx12 for all macros near one net clocked them
529 ps after the mean at FF (hold -235.5 ps), and copies one level up the
tree, with longer wires, made hold worse (-161.8 ps against -129.2 ps).

4 The scan enable tree
----------------------

repair_design after the tree left the 12,396 scan enable pins on the one
input buffer and reported nothing to mend there. The repair after global
route then buffered that net with an incremental route for each buffer, and
had run for over half an hour on it when the run was stopped:

.. code-block:: text

   max fanout
   Pin                                   Limit Fanout  Slack
   input_scan_enable9622/Y                  32  12396 -12364 (VIOLATED)

The stage now builds the scan enable and test mode trees itself by bisection
by location, with at most 24 loads a buffer (620 BUFx4, 32 BUFx8 and 2 BUFx12
for scan_enable). Global route with its repair then took 9 minutes.

5 Results by stage
------------------

The figures of each stage are given in the following table, with setup at SS
and hold at FF from the flow's own timing (placement parasitics up to the
tree, global-route parasitics, then extracted parasitics).

============================ ============ ============ ============ ============
Figure                       Placement    Tree, before Tree,        Global
                                          repair       repaired     route
============================ ============ ============ ============ ============
Setup WNS at SS              -15.6 ps     -72.5 ps     -0.8 ps      -1.4 ps
Setup TNS at SS              -55.1 ps     -635.5 ps    -0.8 ps      -1.4 ps
Hold WNS at FF               n/a          -86.0 ps     +4.6 ps      +5.0 ps
Hold TNS at FF               n/a          -19,107 ps   0 ps         0 ps
Hold buffers                 n/a          n/a          962          1,121
Port-register skew, SS / FF  n/a          25.9 / 20.0  25.9 / 20.0  30.0 / 18.6
Overflow                     n/a          n/a          n/a          0
Cells                        47,493       49,667       52,488       52,767
Cell area                    8,531 um2    9,147 um2    9,376 um2    9,402 um2
SLVT share                   11.9%        12.0%        11.3%        11.4%
============================ ============ ============ ============ ============

Placement is timed with ideal clocks. Cells and area are standard cells
without taps and fill. The port-register skew is the largest distance, in ps,
of a ``clk`` register on a port path from the mean arrival of all ``clk``
registers. Against run be-2, hold repair after the tree found 1,372
endpoints instead of 6,981 and inserted 962 buffers instead of 8,938, and the
cell count after the tree fell from 59,967 to 52,488.

Global route used M2 to M4 at 49, 49 and 46% and M5 to M7 at 18, 26 and 1%,
with no overflow. Its repair inserted 110 buffers for setup and 159 for hold.

6 Detailed routing
------------------

Detailed routing started from the global route with fill and decap already
placed. It was far slower than global route. Its passes are given in the
following table, from the router's own lines (eight threads).

====== =========== ========== ===========
Pass   Violations  Elapsed    Memory peak
====== =========== ========== ===========
0      25,575      39 min     23.3 GB
1      3,888       57 min     26.6 GB
2      2,968       42 min     26.6 GB
3      131         26 min     26.6 GB
4      11          6 min      26.6 GB
5      8           7 min      26.6 GB
6      7           5 min      26.6 GB
====== =========== ========== ===========

After pass 0 most violations lay on M2 (6,036 end-of-line keep-outs, 4,001
rechecks and 1,708 shorts) and M3. The first two passes shared the machine
with CI runs. The router's report after pass 5 gives the eight that were
left:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_way64k_1.u_ram.u_macro net:u_way64k_0.read_data\[0\]
           bbox = (154.1120, 88.8000) - (154.1360, 88.8480) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_way64k_3.u_ram.u_macro net:u_way64k_2.read_data\[0\]
           bbox = (170.6600, 88.8000) - (170.6840, 88.8480) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_way2m_1.u_ram.u_macro net:u_way2m_0.read_data\[0\]
           bbox = (204.1400, 88.8000) - (204.1640, 88.8480) on Layer M4

Three of them cannot be mended by the router. The two macros of each
128x64 column abut, and the lowest pin of the upper macro (``read_data[0]``,
at its bottom corner) lies against the lower macro's obstruction, so any M4
wire to it breaks the spacing rule. The macro placement script now leaves a
gap of one row halo (1.0 um) between the two macros of a column. The other
five (shorts to VDD on M3 beside the supply via stacks at x = 48.2 um, one
M4 spacing and one V3 cut spacing near a parked-table clock net) were still
being worked on. The passes after the fourth ran on about one thread for five
to seven minutes each, and with the three fixed violations left routing
would go on to the router's last pass (64), so be-3 gives no routed
database. The placement with the macro gap and the spare gates was checked up
to the floorplan and placement checks only, in the CI run of commit 1f6af91
(run place-7: 47,597 cells, 8,538 um2). Its one failing endpoint at
placement, -60.7 ps at SS with ideal clocks, runs from the core reset
synchronizer by the west pins to ``mmu_inv_ready`` at the east end, about
200 um of wire that placement leaves unbuffered. The same path was repaired
after the tree in be-3.

7 Not checked
-------------

The routed timing, the GDS and every layout, deck and timing check of
``signoff`` are not reached in be-3. The spare gates and the gap between
stacked macros, which the flow now has, were not in be-3. All of these were
taken up by run be-4, whose record is ``routed_run.rst``.
