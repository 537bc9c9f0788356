Parity ECO runs
===============

1 Purpose
---------

The late parity change (*Kildare-TLB specification*, section 15) is taken as
an ECO on the frozen routed database: the netlist change by query on spare
gates and new cells, an incremental route, and timing steps, with ports,
outline, pins and every frozen cell's place kept and at most 1% more cell
area. This record lists the trials that brought the ECO's scripts
(``flow/scripts/eco_*.tcl``, ``eco_route.sh``) from their first netlist step
to a routed database, and what each one showed. The scripts are described in
``eco/README.rst``.

Every trial ran on a copy of the final database of run be-9 (the frozen
block's signed-off database, a clean ``make signoff`` of 72ffffd), in a
clone of the repository whose frozen build folder was be-9's. Figures are the
flow's own, from its extraction at SS (setup) and FF (hold) with the flow
SDC, unless they are marked as sign-off's. Router violations are the
detailed router's count; check violations are those of the router's
checker (``drt::check_drc``) run on the written database in a session of its
own.

2 Trials
--------

======= ================================ ================================================== ========================
Trial   Scripts                          Result                                             Showed
======= ================================ ================================================== ========================
eco-1   ea59b6e                          Netlist step: 10 spares, 92 new cells, +0.09%      The 102 nets that the
                                         area, 248 nets to route. Route (6 threads, 6       edits created got no
                                         passes): 786 to 9 router violations, then the      guides from the
                                         script stopped on unrouted nets                    incremental global route
eco-2   eco-1 and new nets created       All 248 nets with guides, 102 created again.       The new logic misses
        again during the incremental     Route: 15 router violations after 6 passes.        setup by 149 ps and
        route                            Setup -149.0 ps (TNS -7,440.8), hold -4.0 ps       hold by 4 ps
eco-3   3b9795d (new cells sized and     4 cells resized, 1 hold buffer; estimate -79.5 to  Placement estimates read
        hold-buffered on placement       +49.7 ps. Route: 45 router violations after 6      the path 115 ps better
        estimates)                       passes. Setup -65.8 ps (TNS -1,053.4), hold -2.9   than the extraction
eco-4   a2c375f with 16 passes, then 10  Round 1: 15 (16 passes) and 20 (10 passes) router  The incremental global
        (route rounds in one session)    violations; round 2 stopped: 9 nets without        route in the router's
                                         guides, then, with every rerouted net created      session gives no usable
                                         again, guides that missed the pins (DRT-0218)      guides
eco-5   rounds and the extracted-timing  Pass 1: 20, then 0 router violations in 2 rounds.  Sign-off's routing check
        step as sessions of their own    Timing step: 3 cells resized, 3 hold buffers.      found 110 violations
                                         Pass 2: 1, then 0. Setup -23.2 ps (TNS -38.2),     against held wires that
                                         hold +3.1 ps; 53,955 cells, 9,512.8 um2            the router did not
                                                                                            report
eco-6   eco-5's routed database and the  2 isolation buffers; route 1, then 0 router        Isolating the frozen net
        isolation step                   violations. Setup +4.7 ps, TNS 0, hold +3.1 ps     mends the last setup
                                                                                            misses
eco-7   e417b46 (rounds decided by the   Round 1: 20 router violations; the script then     The checker's rounds
        router's checker)                stopped on a wire bounding box that Tcl cannot     cannot converge here
                                         read. On its database the checker found 308
                                         violations naming 251 nets (100 x 60 um, 71 s);
                                         over the whole die it took 31 GB and was stopped
                                         by the kernel
eco-8   1ffda5b (the router's own        See section 4                                      The ECO level's
        violations decide the rounds),                                                      sign-off figures
        the ECO level's targets as make
        signoff runs them
======= ================================ ================================================== ========================

3 Findings
----------

3.1 New nets need guides
~~~~~~~~~~~~~~~~~~~~~~~~

``global_route -start_incremental`` in a session that has not routed
globally knows only the nets created while it runs. In eco-1 the 102 nets
that the edits had created got no guides, and the detailed router left them
unrouted. In eco-4 the nets of router violations that had been held got none
either. Every net that is routed again is therefore created again while the
incremental route runs, under its own name, and takes the pins of the first
(``eco::reroute``). Run in the same session after a detailed route, the
incremental route gave guides that missed the nets' pins (DRT-0218), so each
step now runs in a session of its own (``eco_route.sh``).

3.2 The new logic's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

In eco-2 the parity fault's path, from ``u_way4k_2.parity_error`` through
the new AND5, a spare NAND2, an AO21, an inverter and an x1 AND4 copy
driving 23 fF (134 ps) into ``u_resolve.l0_write_ppn``, missed setup at SS by
149.0 ps, and the set-address term from the P3 VPN registers straight to the
macros' ``addr_in`` missed hold at FF by 4.0 ps. Sizing on placement
estimates (eco-3) took the estimate to +49.7 ps, but the extracted database
read -65.8 ps: the estimate was 115 ps optimistic on this path. The timing
step on the extracted database (eco-5) resized the AND5, the AO21 and the
inverter (to x2, x2 and x3, SLVT) and added three hold buffers, leaving two
paths from ``u_issue.scope_q[0]`` into the miss queue at -23.2 and -15.0 ps.
Those paths hold no new cell: the address hunk's gates load
``scope_q[0]``'s output (13.9 fF, 121 ps). A buffer ahead of the new cells
on that net, and one on ``_00435_``, took setup to +4.7 ps (eco-6).

3.3 The router does not judge every rule against held wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route holds every net that is not routed again as special wires beside
the routed nets. On eco-5's final database (``make eco_gds``) sign-off's
routing check found 110 violations, all between a routed net and a held
one: corner spacing on M2 to M4 (88), end-of-line keep-out (18) and spacing
(2) on M4 and M5, one spacing and one short on M4
(``eco_parity_net_40`` against ``u_way4k_1.data_word[0]``), which its LVS
check also failed. The router had reported 0. The router's checker, run on
the written database in a session of its own, finds them (36 in a
15 x 15 um box around the short, 304 over 100 x 60 um, in 11 and 63 s).

Rounds decided by that checker (eco-7) do not converge here: after the
first round it named 251 nets, as many as the round had routed, and each of
them would again be routed against held wires that the router does not
judge in full. Over the whole die the checker took 31 GB, beside the 28 GB
of a frozen run's detailed route on the same machine, and the kernel
stopped it. The option stays (``ECO_PARITY_ROUTE_CHECK``), off.

The other checks of that sign-off run (``signoff run
signoff/kildare_tlb_eco.toml`` on eco-5's database) passed, among them
``equiv`` against the patched RTL's synthesis, ``frozen`` (ports, pins, pin
order, outline and placement), ``design``, ``bench``, ``gatesim``,
``electrical``, ``clocks`` and ``ir``; ``slack`` failed on the two
``scope_q[0]`` paths (-23.2 ps, as the flow read them).

4 Trial eco-8
-------------

Trial eco-8 ran the ECO level's targets of commit 1ffda5b as ``make
signoff`` runs them, on a copy of be-9's final database, with the kernel
told to stop them first should memory run out beside run be-12's detailed
route: ``make eco_synth``, ``make eco_parity ECO_CORES=5``, ``make
eco_gds``, ``make write_views WORK=build/kildare_tlb_eco``, then ``signoff
run signoff/kildare_tlb_eco.toml -j 3 --record`` and the ECO level's project
checks. Its figures in ``runs/signoff.csv`` are that run's ``--record``.

4.1 Netlist change and route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist step repeated eco-2's: 10 spare gates, 92 new gates, 0 frozen
cells removed, 249 nets to route, 4 new cells resized and 1 hold buffer on
placement estimates. The route went as follows:

=================== ============================================================
Step                Result
=================== ============================================================
Pass 1, round 1     249 nets routed, 20 router violations after 10 passes
Pass 1, round 2     27 nets of those violations routed again, 0 violations
Timing step 1       Extracted: setup -68.7 ps at SS (TNS -1,188.6), hold -1.3 ps
                    at FF. Two buffers isolate ``_00814_`` (``scope_q[0]``,
                    -23.8 ps) and ``_00435_`` (+2.7 ps) from new gates; the
                    AND5, AO21 and inverter of the parity fault's path resized
                    (x2, x2, x3, SLVT); 3 hold buffers at the macros'
                    ``addr_in[4]`` and ``addr_in[5]``; 20 nets routed again
Pass 2, rounds 1-2  2 router violations, then 0
Timing step 2       No new cell changed
Result              Setup +4.7 ps at SS, TNS 0; hold +3.1 ps at FF; 53,957
                    cells, 9,512.98 um2 (+0.10% on 9,503.26 um2)
=================== ============================================================

4.2 Sign-off
~~~~~~~~~~~~

``signoff run signoff/kildare_tlb_eco.toml`` ended in SIGNOFF FAIL: 25
checks passed; ``routing``, ``drc`` and ``lvs`` failed; lock, antenna,
rebuilt, levels, faults and record were not applicable (record because the
run wrote it). Its main figures:

================================ ==========================================
Figure                           eco-8
================================ ==========================================
Setup, func                      +4.7 ps SS, +167.1 TT, +239.3 FF
Setup, shift                     +4.912, +4.926, +4.935 ns
Hold, func                       +24.6 ps SS, +13.4 TT, +3.1 FF
Hold, shift                      +24.6, +13.4, +6.2 ps
Cells added, removed, resized,   98, 0, 0, 0 (``frozen``: ports, pins, pin
moved                            order, outline and placement kept)
Nets routed again                267
Cell area                        9,512.98 um2; goal at most 9,598.29 (met)
Clock latency, skew (SS)         419.0 ps, 138.1 ps; port skew 29.5 ps
Clock slew (TT)                  43.0 ps
IR drop, power                   0.92% (5.8 mV), 66.64 mW
Routing rules                    113 violations: corner spacing 21 on M2,
                                 65 on M3, 5 on M4; end-of-line keep-out 9
                                 on M4, 9 on M5; end-of-line spacing 2 and
                                 spacing 1 on M4; 1 short on M4
DRC (judged)                     34: M2.S.6 4, M3.S.6 28, M4.S.2 2
LVS                              1 short (``eco_parity_net_40`` to
                                 ``u_way4k_1.data_word[0]``), 0 opens
================================ ==========================================

``equiv`` proved the ECO netlist against the patched RTL's synthesis (14
of 37,507 compare points rest on 20,000 random cycles, as its note says),
and ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``rtl``,
``crossings``, ``clocks``, ``sdc``, ``electrical`` and ``goals`` passed.
Every routing and DRC violation lies between a net that the ECO routed and
one that it held (section 3.3).

4.3 Project checks
~~~~~~~~~~~~~~~~~~

On the ECO database: ``check_routed`` (floorplan and scan targets) passed,
``check_scan`` shifted through all 8 chains (12,213 flops), ``check_vt``
read an SLVT share of 12.32% (at most 35%).
``check_views`` read the ECO database's views back at SS, TT and FF in both
modes, and ``check_views_bad`` saw that check fail on its bad SPEF, for that
reason alone. Every check ended with exit status 0.

``runs/kildare_tlb_eco_route.png`` is eco-8's routed database, drawn by
``make route_picture WORK=build/kildare_tlb_eco PICTURE_RUN=eco-8
ROUTE_PICTURE=runs/kildare_tlb_eco_route.png``: the macros, pins and clock
trees stand where be-9's do.
