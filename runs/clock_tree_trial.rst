Clock tree trial on the placed trial netlist
===========================================

1 Design and runs
-----------------

The first clock tree was built on the placed database of run place-3 (the
trial netlist with the first complete miss queue, fill and resolve), with the
tree settings of ``flow/config.mk``: buffers BUFx4, BUFx8 and BUFx12 in LVT
(the flops' flavour), a BUFx24 root, clusters of 16 sinks within 30 um, and
clock wires estimated on M5. The macros' clock pins were taken off the clock
net before the tree and hung on it afterwards, and timing was then repaired
with the flow SDC at both corners. Run cts-0 stopped in hold repair. The
fixes below were tried on the same database in single sessions that stopped
before repair, and were then taken into run be-1.

.. code-block:: console

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=... do-cts

2 Macro clock pins
------------------

In cts-0 each macro's clock pin was connected to the nearest leaf net of the
register tree. The nearest leaf buffers stood 36 to 77 um from the macros,
and four macros shared one leaf. A fakeram clock pin loads 25 fF, so those
leaves were slow, and the macros were clocked 217 ps after the flops that
drive their enables:

.. code-block:: text

   241.4  241.4   clock network delay (propagated)
     0.0  241.4 ^ u_issue.match_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   458.3  458.3   clock network delay (propagated)
          466.3 ^ u_way2m_0.u_ram.u_macro/clk (fakeram7_128x64)
  -171.1   slack (VIOLATED)

Hold repair found 8,874 endpoints below the margin. After 10,450 passes and
more than 8,000 hold buffers it was still at -52 ps on the macro enables, and
it was stopped. Each macro now gets a leaf buffer of its own, beside its clock
pin, driven from the net that feeds the nearest leaf buffer. The macros then
arrive 70 to 90 ps after the flops at FF, which the hold buffers on their
inputs can take.

3 Flow SDC
----------

Repair reads ``kildare_tlb_flow.sdc``, which is the functional SDC with
scan_enable left free, so that the scan inputs get hold repair beside the
functional inputs. Three changes followed from cts-0 and the single sessions:

- Setup repair spent 180 passes on ``scan_in[0]`` to the scan input of
  ``u_cfg.cfg_rdata[21]`` (-38.7 ps), a path that only runs at the shift
  clock. Scan inputs now keep their hold check alone.
- With test_mode free as well, ``cfg_rst_n`` reached ``cfg_ack`` through the
  reset bypass, against a 1,067 ps bound and a 2 ns output budget (-1,067 ps).
  test_mode stays at 0 in the flow. The paths that it opens in shift cross
  between the two clocks or start at a reset pin, and have no hold check in
  the flow SDC anyway.
- scan_enable reached its 12,718 loads unbuffered, since placement saw it
  under case analysis. It now gets an input buffer and a tree from
  repair_design after the clock tree (188 buffers in the trial), and test_mode
  an input buffer.

4 Results
---------

The figures before repair are given in the following table, at SS for setup
and FF for hold, with placement parasitics.

=============================== ======================= =======================
Figure                          cts-0                   macro leaf buffers
=============================== ======================= =======================
Setup WNS, TNS at SS            -96.6 ps, -2,347 ps     -96.6 ps, -2,244 ps
Hold WNS, TNS at FF             -171.1 ps, -77,010 ps   -67.3 ps, -54,726 ps
Macro clock at FF               458.3 ps                312.6 ps
Worst hold at a macro input     -171.1 ps               -25.5 ps
Port-register skew, SS and FF   29.0 ps, 17.6 ps        25.6 ps, 16.7 ps
=============================== ======================= =======================

5 Not checked
-------------

The trial netlist was not routed. Its worst setup paths at SS end on clock
gate enables (``u_lsu.f_va[17]`` to ``u_lsu.g_warp[2].u_filter_gate``), which
run be-1 takes up.
