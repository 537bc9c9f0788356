L0 size and the clear paths
===========================

1 Runs
------

Runs place-4 and place-5 took the whole design, with ``L0_ENTRIES`` at 20,
through detailed placement in ``build/kildare_tlb`` (``make place report
check_floorplan``, NUM_CORES 8). Figures are at SS with the functional SDC,
5% derates, 10% on the fakeram views and 30 ps setup uncertainty, on
placement parasitics. They rest on the typical-only fakeram views and are
estimates.

2 L0 size
---------

Two trial syntheses of the same RTL differed only in ``L0_ENTRIES``:

============== ============= =================
L0_ENTRIES     Cells         Cell area (um2)
============== ============= =================
16             44,589        6,939
20             45,854        7,197
============== ============= =================

An entry costs about 320 cells, and placement before the clock tree adds few
cells, so every accepted size lies below the 48,000 of the estimate and 20
is the size nearest it. Place-4 placed 46,342 cells (3,393 taps besides).
The reference model gives an L0 hit rate of 0.948 at 20 entries, and the
bench measured 0.947.

3 Clear paths
-------------

Place-4 met setup by 6.0 ps. Its worst paths:

.. code-block:: text

   Startpoint: u_issue.scope_q[1]$_SDFF_PN0_
   Endpoint: u_lsu.filter_valid[3]$_SDFFE_PN0P_
                                  6.0   slack (MET)
   Startpoint: u_core_reset.second_stage$_DFF_PN0_
   Endpoint: mmu_req_valid (output port clocked by clk)
                                  6.7   slack (MET)

The first runs from the sequencer's scope register through the L0's
invalidation compare into the clear mask and the filter valid bits of both
ports. The second runs from the core reset synchronizer through the buffer
tree that carries the reset to about 12,000 flops, then to the AND gate of
``mmu_req_valid`` at the east end of the south edge. The clock tree and hold
repair would take both below zero. Commit bd9e057 registered the entries
that an invalidation names inside the L0 and clears them one cycle later,
and gave the lookup-port and MMU handshake outputs reset synchronizers of
their own.

Place-5 met setup by 23.9 ps, and the reset path left the list, but the
first path still began at the scope register. The reset path had not left
for the reason intended: synthesis merged the two new synchronizers with
the core reset synchronizer (equal flops with equal inputs), as the netlist
showed afterwards (only ``u_mmu_gate_reset`` flops remain in
``1_2_yosys.v``). The copies were taken out again, and the reset path is left
to the buffering of the flow:

.. code-block:: text

   Startpoint: u_issue.scope_q[0]$_SDFF_PN0_
   Endpoint: u_lsu.filter_valid[19]$_SDFFE_PN0P_
                                 23.9   slack (MET)

The L0 still shared one compare between writes and invalidations, with
``inv_valid`` selecting the key. The invalidation fields therefore reached
the write's same-page match, its victim choice and its clear mask, although
no write arrives during an invalidation. Commit cca101a gives the
invalidation a compare of its own.

============================ ============ ============
Figure                       place-4      place-5
============================ ============ ============
Setup WNS at SS              +6.0 ps      +23.9 ps
Setup WNS at FF              +193.7 ps    +207.7 ps
Placed cells (without taps)  46,342       46,641
Placed cell area             8,370 um2    8,508 um2
Utilization after placement  57.05%       56.93%
SLVT share                   11.4%        11.4%
check_floorplan              held         held
Early sign-off               5 pass       not run
============================ ============ ============

Place-6 is the placement of a clean CI run (``.ci/run``) on cca101a, which
passed. Its worst path no longer involves the invalidation:

.. code-block:: text

   Startpoint: u_tex.in_read$_SDFF_PN0_
   Endpoint: u_tex.search_filter_hit$_SDFF_PN0_
                                 12.2   slack (MET)
   Startpoint: u_issue.l0_inv_valid$_SDFF_PN0_
   Endpoint: u_miss_queue.event_fill[1]$_SDFF_PN0_
                                 20.7   slack (MET)

The first is the F stage of a port: the input buffer's read pointer selects
the request, which selects the warp's last-page register, whose compare sets
the filter hit. It placed 47,274 cells (3,405 taps besides), 8,501 um2, with
an SLVT share of 11.0% and a core of 218.16 x 109.08 um at a starting
utilization of 52.91%. The floorplan check held every target and the early
sign-off passed.

4 Not checked
-------------

Hold, clock skew and routing are not measured before the clock tree.
