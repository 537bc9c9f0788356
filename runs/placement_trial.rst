Placement trial of the trial netlist
====================================

1 Design and runs
-----------------

Kildare-TLB was synthesized and taken through detailed placement at 937.5 MHz
(1066.667 ps) on ASAP7, with the flow's own floorplan, macro band, pin order,
power grid, scan replacement and chain stitching. Run place-2 used the RTL of
commit 1f55575, in which the miss queue, the fill input and the P3 resolve
stage were still empty shells. Run place-3 used the same commit with the first
complete miss queue, fill and resolve (not yet committed). Each run had a
build folder of its own (WORK) and NUM_CORES at 8:

.. code-block:: console

   make place report check_floorplan check_floorplan_bad picture WORK=...
   signoff run signoff/kildare_tlb.toml --early .../results/asap7/kildare_tlb/base/3_5_place_dp.odb

2 Results
---------

The figures of both runs are given in the following table. Timing is read from
OpenROAD on the placed database with the committed functional SDC (5% derates,
10% on the fakeram views, 30 ps setup uncertainty) and placement parasitics.
It rests on the typical-only fakeram views, so it is an estimate.

================================== ====================== ======================
Figure                             place-2                place-3
================================== ====================== ======================
Synthesized cells                  25,816                 45,386
Synthesized cell area              4,306.0 um2            7,362.6 um2
Macro area                         5,071.6 um2            5,071.6 um2
Core                               188.460 x 94.230 um    217.080 x 108.540 um
Die                                192.780 x 96.390 um    221.400 x 110.700 um
Starting utilization               52.81%                 52.77%
Channels of the macro band         11.502 um              16.254 um
Placed cells (without taps)        26,048                 45,372
Tap cells                          2,978                  3,393
Placed cell area                   4,929.5 um2            8,339.3 um2
Utilization after placement        56.32%                 56.92%
SLVT share of the cells            8.2%                   11.1%
Setup WNS, TNS at SS               +64.4 ps, 0 ps         +20.4 ps, 0 ps
Setup WNS, TNS at FF               +253.8 ps, 0 ps        +202.8 ps, 0 ps
Global placement overflow          0.41 (34 tiles)        10.3 (258 tiles, 0.34%)
Scan chains                        8 of 1,025 to 1,032    8 of 1,560 to 1,563
check_floorplan                    14 misses (channels)   all targets held
Early sign-off                     5 checks pass          5 checks pass
================================== ====================== ======================

The worst paths of place-3 at SS are given in the following table. None is
worse than -53 ps, but two groups have too little margin for what the clock
tree and hold repair will add.

======== ============================================ ===========================================
Slack    Path                                         Cause
======== ============================================ ===========================================
+20.4 ps ``u_core_reset`` second stage to             The one synchronized reset gates every ready
         ``mmu_inv_ready``                            and valid output. It passes the test-mode
                                                      bypass and crosses from the west edge to the
                                                      east end of the south edge (about 200 um)
+28.3 ps ``u_fill`` VPN register to the ``ce_in`` of  ``fill_write`` compares the held fill with
         the 64 KB and 4 KB macros                    all 16 miss queue entries (``query_found``)
                                                      and with the recent fill, and P0 turns it
                                                      into the macro enables in the same cycle.
                                                      The 50 ps of hold buffering that each macro
                                                      input needs will consume this slack
+51.3 ps ``mmu_req_ready`` to the request register    The one input used before a register, as
                                                      planned
+57.2 ps ``u_issue.l0_inv_valid`` to the filter       Filter pointers cleared by an invalidation
         valid bits of both ports                     cross to the port pipelines in one cycle
======== ============================================ ===========================================

3 Runs that decided something
-----------------------------

3.1 M8 straps and the rail stacks
.................................

The first power grid had M8 straps 0.8 um wide at a 10.8 um pitch inside the
core grid, with the rails joined to M9 by stacked vias. pdngen stopped on the
place-2 floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 1.8810) - (190.6200, 4.3290) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 7.2810) - (190.6200, 9.7290) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The bands follow the M8 straps. M8 runs parallel to the rails, so a stack from
a rail to M9 has to pass the M8 level, and pdngen places no stack through or
beside an M8 strap. The rails under each strap were left without a
connection. Straps 0.24 um wide centred on a rail of their own net still left
bands of 1.37 um (57 warnings), which shows that pdngen treats any M8 strap
as an obstacle to the stacks. The M8 straps are now drawn after pdngen
(``pdn_mesh.tcl``): each is 0.24 um wide on a rail of its own net, broken
around the other net's stacks over the macros, and joined to its own M9 straps
by the rail stacks or by VIA89 cuts.

======================== ================================ ================================
Grid                     M8 in pdngen                     M8 after pdngen
======================== ================================ ================================
pdngen                   PDN-0179, 60 channels            clean
check_power_grid         not reached                      VDD and VSS connected
M8 straps                0.8 um, 10.8 um pitch            0.24 um, 10.8 um pitch
M9 straps                0.8 um, 8 um pitch               0.48 um, 8 um pitch
======================== ================================ ================================

The M9 straps were narrowed to 0.48 um so that the M8 pads of their stacks
stay under 0.5 um and keep the narrow spacing rule.

3.2 Macro band above the core edge
..................................

In run place-1 the floorplan check reported every macro outside the core:

.. code-block:: text

   MISS  u_way4k_0.u_tag.u_macro    MY  at (2.160, 53.328), pins east facing 11.502 um outside the core; band top -0.018 um under the north edge

``place_macro`` moves a macro to the nearest position with its pins on M4
tracks, which can be up to half a pitch (24 nm) higher than asked. The macro
script now finds the highest M4 track that keeps the top edge inside the core
and places the macro there. In place-2 and place-3 every top edge lies less
than one M4 pitch under the core's north edge.

3.3 Channels of the macro band
..............................

The six channels share the width that the macros leave. With the empty miss
queue, fill and resolve of place-2 the core at 53% was 188.46 um wide, which
left 11.50 um for each channel against the 15.2 um needed for rows of 14 um
inside the 0.6 um row halos. The flow placed the band with a warning
(FLW-0902), and ``check_floorplan`` reported one miss for each macro. With
those units written (place-3) the synthesized area came to 7,362.6 um2, close
to the specification's estimate of 7,400 um2, and the channels to 16.25 um.

4 Not checked
-------------

Hold, the clock tree, routing, IR drop and the shift mode's timing were not
run. The macro clock pins are still on the ideal clock. The scan chains were
traced by ``check_floorplan`` but not simulated.
