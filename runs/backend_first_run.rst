First run from placement to GDS
===============================

1 Design and run
----------------

Run be-1 took the RTL of commit bd9e057 (20 L0 entries, the L0 invalidation
clear and the output reset gate taken off the worst placed paths) from
synthesis to GDS, with NUM_CORES at 8 and a build folder of its own. The RTL
moved on to cca101a while the clock tree was being built, so the stages after
placement were started with the ORFS targets themselves, which do not look at
the RTL:

.. code-block:: console

   make place WORK=.../be/run1
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=.../be/run1 \
        DONT_USE_CELLS='...' do-cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route \
        do-5_route.sdc do-finish do-gds

The clock tree, the macro clock leaves and the flow SDC are those of the
clock tree trial. Timing is repaired once, after the tree, with placement
parasitics: setup at SS first, then hold at FF with a margin of 5 ps. Global
route then only routes, and fill is placed before detailed routing. Run be-2
took commit cca101a through the same steps as far as the clock tree.

2 Results
---------

The figures of each stage are given in the following table, setup at SS and
hold at FF. Placement is timed with ideal clocks and the functional SDC, the
later stages with the flow SDC. Cells and area are standard cells without
taps and fill.

==================== ========== ========== ========== ==========
Figure               Placement  Tree,      Tree       Fanout
                                before     repair     repair
                                repair
==================== ========== ========== ========== ==========
Setup WNS            +23.9 ps   -144.5 ps  +0.4 ps    -21.2 ps
Setup TNS            0 ps       -6,486 ps  0 ps       -21.2 ps
Hold WNS             n/a        -78.0 ps   +2.5 ps    +4.9 ps
Cells                46,641     48,855     58,426     59,078
Area                 8,409 um2  9,061 um2  9,762 um2  9,813 um2
==================== ========== ========== ========== ==========

Run be-1 went on through global route (below), and was cut off in detailed
routing when its session ended, so it has no routed figures.

The tree holds 1,674 clock nets, most of them behind the clock gates, with a
mean arrival of 478.5 ps at SS and 305.2 ps at FF.

3 Clock gate enables
--------------------

With the clock propagated, the worst setup paths at SS end on clock gate
enables. A gate is clocked at the head of its own branch, about 210 ps before
the flops behind it, and the ASAP7 ICG needs 83 ps of setup at SS, so its
enable has about 300 ps less than a flop-to-flop path:

.. code-block:: text

                      495.2  495.2   clock network delay (propagated)
                43.0    0.0  495.2 ^ u_issue.l0_inv_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
               131.2    5.1 1382.6 ^ u_l0.g_entry[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                      284.3 1351.0   clock network delay (propagated)
                      -82.9 1238.1   library setup time
                            -144.5   slack (VIOLATED)

Two groups of gates fail before repair: the L0 entry gates, whose enable
comes from ``u_issue.l0_inv_valid`` through the invalidation match of every
entry (-144.5 ps), and the filter and parked-table gates of both ports, whose
enables come from ``f_va`` through the filter compare (-96.7 ps). Setup repair
brought both to 0 ps at placement parasitics with 69 buffers and 195 resized
cells, so they have no margin for routing. Commit cca101a gives the L0
invalidation a compare of its own, which shortens the first group.

4 Hold
------

Hold repair at FF found 6,981 endpoints below the 5 ps margin and inserted
8,938 buffers, after which the worst hold slack was +2.5 ps. Most of them sit
on scan inputs, where a flop's output reaches the next scan input with no
logic between, across up to 95 ps of skew between gated branches:

.. code-block:: text

   227.4  227.4   clock network delay (propagated)
    0.0  227.4 ^ u_regs.rdata[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   31.4  258.8 v u_regs.rdata[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.2  259.1 v u_lsu.filter_valid[29]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
   322.3  322.3   clock network delay (propagated)
          -78.0   slack (VIOLATED)

The first attempt, with a margin of 10 ps, found 8,395 endpoints, and stopped
on RSZ-0060 after 10,468 buffers with -41.5 ps left. In both attempts repair
spent about 4,500 buffers between 3,500 and 8,300 with the total hold slack
almost unchanged (-7,810 to -7,135 ps), before it fell to a few hundred ps.
Hold repair now goes on after RSZ-0060 and reports what is left, and the tree
alone is saved (``4_1_cts_tree.odb``) so that repair can be run again on it.

The macros are clocked by leaf buffers of their own, up to 96 um from the
nearest leaf of the register tree, and arrive up to 110 ps after the flops at
FF (``u_way4k_0.u_tag.u_macro`` at 350.8 ps). Hold repair covered their
inputs, but fewer buffers would be needed with the macro leaves driven from
nearer the tree's balanced points.

The scan_enable tree
....................

Global route of the repaired tree found a net of 12,401 terminals and ran more
than ten minutes in its extra iterations:

.. code-block:: text

   [WARNING GRT-0281] Net net9894 has a large fanout of 12401 terminals.

repair_design had left every scan input on the one input buffer of
scan_enable, reporting nothing to mend. It was stopped, and the tree
database was given a fanout bound of 32 for repair alone, which built the
scan_enable tree and buffered 142 other nets (628 buffers). That cost 800
setup endpoints, which setup repair brought back to one at -21.2 ps, and 18
hold buffers. ``cts_post.tcl`` now sets the same bound ahead of
repair_design, so that the next run builds the tree before timing repair.

5 Port registers
----------------

Before repair, 3 of the 523 clk registers on port paths lay more than 30 ps
from the mean arrival of all 12,137 clk registers (478.5 ps at SS, 305.2 ps
at FF):

.. code-block:: text

   SS ps    FF ps    register clock pin
    31.3     25.8    u_tex.event_lookup$_SDFF_PN0_/CLK
    55.3     46.3    u_lsu.event_lookup$_SDFF_PN0_/CLK
    56.2     48.4    u_mmu_gate_reset.second_stage$_DFF_PN0_/CLK

The other 520 lie between -22.9 and +7.6 ps at both corners.

Global route
............

With the scan_enable tree built, global route took 46 s and ended with no
overflow after eight extra iterations. Its usage by layer is given in the
following table, with the adjustments of ``global_route_pre.tcl``.

======== ========== ======= =========
Layer    Adjustment Usage   Overflow
======== ========== ======= =========
M2       0.45       48.4%   0
M3       0.35       50.6%   0
M4       0.25       43.6%   0
M5       0.15       19.2%   0
M6       0.15       19.7%   0
M7       0.15       1.5%    0
======== ========== ======= =========

The adjustments were chosen from the congestion map of the trial netlist
after its tree, where 0.25 on every layer left M2 to M4 at 44, 45 and 38% and
M5 to M7 at 14, 16 and 1%. With them, the same database needed four extra
iterations instead of nine, and its M2 demand fell from 203,484 to 150,962.

The first global route of be-1 skipped the stock repair, to save time, and
read -59.8 ps of setup slack at SS (-10,289 ps in all) and -41.9 ps of hold
slack at FF (-2,139 ps) with global-route parasitics. Its figure step also
stopped, since the stage reads the written SDC and had not sourced the clock
arrival procedures. Both were mended and global route was run again with the
stock repair of setup and hold.

6 Run be-2 on cca101a
---------------------

Run be-2 placed commit cca101a (46,953 synthesized cells) and built its tree
with the same settings, before the fanout bound was added. Its figures are
given in the following table.

==================== ============== ==============
Figure               Before repair  After repair
==================== ============== ==============
Setup WNS, TNS       -131.5, -7,828 -1.1, -3.0 ps
Hold WNS, TNS        -91.2, -61,390 +3.4, 0 ps
Cells                49,470         59,967
Area                 9,122 um2      9,890 um2
Port-register skew   61.4, 53.0 ps  61.3, 52.9 ps
==================== ============== ==============

The port-register skew is given at SS and FF, as the largest distance of a
clk port register from the mean arrival of all clk registers.

7 Not checked
-------------

Neither run was routed in detail, and no sign-off check was run on them. The
hold buffers and the port-register skew of be-2 were taken up in run be-3,
whose record is *First routed run*.
