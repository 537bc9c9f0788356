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
eco-9   6bcb491 with every net that has  30,314 nets kept ordinary, 23,459 held. Router     Not a fair test: its
        a shape within 5 um of a routed  (14 threads): 3,030 violations after the first     classes and held wires
        net's guides kept ordinary       pass, 1,576 after the second, 28 GB and 9 minutes  read only each wire's
                                         a pass; stopped in the third pass                  last shape (section 3.4)
eco-10  6bcb491, one route of eco-8's    Every net ordinary. Router (14 threads): 11 to 20  A whole-die route takes
        routed database with every net   minutes and 27 GB a pass; 2,513 violations after   near an hour for its
        ordinary                         the first pass (766 repeated from an attempt that  first three passes and
                                         DRT-1231 stopped; metal spacing 759 on M1, 1,391   did not mend what it
                                         on M2), 2,510 after the fourth; stopped            counted
eco-11  a23970b: neighbours within 1 um  16,592 nets fixed, 37,181 held. Route: 15, then 0  Its classes and held
        of the routed nets' guides fixed router violations; timing steps as eco-8's.        wires read only each
        (FIXED wires), the rest held     Sign-off, stopped after 24 checks: LVS 27 shorts   wire's last shape
                                         (``_00130_`` across ``net7405``), all other        (section 3.4)
                                         checks that ran passed
eco-12  eco-11 with each wire's shapes   See section 5                                      See section 5
        copied as values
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

3.4 Neighbours as fixed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two trials kept the routed nets' neighbours as ordinary nets. In eco-9 every
net with a shape within 5 um of a routed net's guides stayed ordinary: the
ECO's 249 nets run over half the die, so 30,314 nets did, and the router's
passes took 9 minutes and 28 GB each while its count fell from 3,030 to
1,576 in two. In eco-10 the whole of eco-8's routed database went to the
router with every net ordinary, as a last clean-up: its first three passes
route only the nets without a wire, over the whole die, at 11 to 20
minutes and 27 GB each, and its count stood at 2,510 after the fourth pass, most of it
metal spacing on M1 and M2 (759 and 1,391 after the first pass), where
sign-off's routing check of eco-8's final database had found no metal
spacing violation. Both were stopped.

The router's database reader marks a net fixed when its wire's first path
has the routing type FIXED, and then never rips it up, while its checker
judges the net's shapes as those of any other net. In eco-11 every net with
a shape within 1 um of a routed net's guides is fixed so (its wire written
in DEF and read back with the type FIXED), the rest are held as before,
and each fixed net's own wire is put back after the route. A round counts
only the router's violations that name a routed net.

Sign-off's LVS check of eco-11 found 27 shorts, among them ``_00130_``,
routed in the first round, across the pin stub of ``net7405``, which was
held, inside one of ``_00130_``'s guides. ``net7405`` should have
been fixed. The cause was in the script: the wire iterator hands out one
shape and one point object, which it overwrites at each step, and the
classes and the held special wires were made from a list of those objects,
so that every entry named the wire's last shape. The router therefore saw
one shape of each held net. eco-9 carried the same fault, so its figures
do not judge its method. The shapes are now copied as values
(``eco_shapes``), and eco-12 repeats eco-11 with that change alone.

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

eco-8's routed database was drawn in the same way as eco-12's (section
5.1), whose picture replaced it in ``runs/kildare_tlb_eco_route.png``.

5 Trial eco-12
--------------

Trial eco-12 ran the ECO level's targets with the scripts of commit
3956323 on a copy of be-9's final database, on 14 threads with nothing else
running: ``make eco_parity ECO_CORES=14``. The netlist step repeated
eco-8's (10 spare gates, 92 new gates, one hold buffer, 249 nets to route).

The first round fixed 19,857 nets beside the 249 routed ones and held
33,916, with 155,961 of their shapes standing as special wires. The
router stopped once on a scan-enable pin without an access point
(DRT-1231, ``u_l0.g_entry[2].vpn_q[28]``); its net lost its wires and the
router ran again from the start. It ended with 171 violations after ten
passes (28.5 GB at most, about 50 minutes in all): end-of-line keep-out 54
on M2 and 15 on M3, shorts 30 on M2 and 26 on M3, metal spacing 21,
end-of-line spacing 16 and the rest on M4, M5 and the cut layers; 105 of
them name a fixed net and 24 a supply net. The session stopped after it
had written its database: the script file was replaced while it ran
(with one comment line reworded), and OpenSTA's ``source`` reads a script
as it runs, so the rest of the file no longer parsed (STA-0341). Its
violations were therefore not filtered; the next steps took the router's
whole report and ran from a copy of ``eco_route.sh`` that starts after
round 1, with the same steps and settings.

The later steps went as follows (router violations that name a routed
net; the router counted no others):

=================== ============================================================
Step                Result
=================== ============================================================
Pass 1, round 2     84 nets of round 1's violations routed again (85 with the
                    retry), 18,641 fixed, 35,296 held: 1 violation
Pass 1, round 3     2 nets, 0 violations
Timing step 1       Extracted: setup -68.3 ps at SS, hold -0.4 ps at FF. One
                    buffer isolates ``_00814_`` from new gates; 3 new cells
                    resized; 4 hold buffers at the macros' ``addr_in``
Pass 2, rounds 1-2  20 nets: 2 violations, then 4 nets: 0
Timing step 2       1 cell changed
Pass 3, round 1     0 violations
Result              Setup +5.2 ps at SS, hold +3.1 ps at FF (flow's
                    extraction); then ``make eco_gds`` and ``make
                    write_views WORK=build/kildare_tlb_eco``
=================== ============================================================

These steps ran from a copy of ``eco_route.sh`` that starts after pass 1's
round 2 (its parent had been stopped to save time, and was then resumed).

5.1 Sign-off of eco-12
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kildare_tlb_eco.toml --record -j 10`` on eco-12's
database, in a clone of commit 1968de2 whose ``build/kildare_tlb`` is be-9's
folder, ended in **SIGNOFF PASS**: 28 checks passed, and lock, antenna,
rebuilt, levels, faults and record were not applicable (lock because that
clone has no lock to compare against; ``signoff lock`` in the project tree
passes). ``signoff run signoff/kildare_tlb_eco.toml --release -j 5`` on the
same database then ended in **SIGNOFF PASS** with 29 checks passed, record
included (about 25 minutes beside a detailed route). The figures of the
record run are the ECO rows of ``runs/signoff.csv``. The results of the
checks that eco-8 failed and of the ECO's own goals are given in the
following table.

=============================== ==============================================
Check                           eco-12
=============================== ==============================================
``routing``                     0 of 54,048 signal nets open, 0 rule
                                violations, 0 shorts
``drc``                         The deck's 258 rules on 56 of 276 windows: no
                                judged marker; GDS and database agree
``lvs``                         0 shorts, 0 of 54,050 nets open, 0 of 480
                                ports without their label
``frozen``                      0 changes of ports, pins, pin order, outline
                                and placement
``goals``                       Cell area 9,513.1 um2 (at most 9,598.3)
``slack``                       Setup +5.2 ps at SS (func), hold +3.1 ps at FF
                                (func); section 6.1 of the integration notes
                                gives each corner and mode
``equiv``, ``rtl``              Pass against the patched RTL's synthesis
``mutants``                     Pass: 29 of 30 caught (survivor 5, the
                                request synchroniser's reset), control 19 of
                                20 (survivor 98, ``!seq_drain`` held at 1;
                                specification, section 15.6)
=============================== ==============================================

The project's checks then ran on eco-12's database (``make check_routed
check_scan check_vt check_views check_views_bad
WORK=build/kildare_tlb_eco``), all with exit status 0: ``check_routed``
(floorplan and scan targets) passed, ``check_scan`` shifted through all 8
chains (12,213 flops), ``check_vt`` read an SLVT share of 12.32% (at most
35%), ``check_views`` read the views back at SS, TT and FF in both modes
(0 loaded drivers without parasitics; the 870 without are unloaded), and
``check_views_bad`` saw that check fail on its bad SPEF, for that reason
alone. Clock figures of the ``clocks`` check: port-register skew of
``clk`` 26.1 ps at SS, 27.0 ps at TT and 29.7 ps at FF (mean arrival
418.9 ps at SS), clock slew 43.0 ps at TT; ``ir``: 0.92% (5.8 mV);
``power``: 66.64 mW at SS on the workload.

The final database has 53,958 cells: be-9's 53,859, 10 of its spare gates
taken by the change, and 99 new cells (92 gates of the change, 5 hold
buffers, 2 isolation buffers). ``runs/kildare_tlb_eco_route.png`` is
eco-12's routed database, drawn by ``make route_picture
WORK=build/kildare_tlb_eco PICTURE_RUN=eco-12
ROUTE_PICTURE=runs/kildare_tlb_eco_route.png``: the macros, pins and clock
trees stand where be-9's do.

5.2 The ECO branch of run be-13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run be-13, a clean ``make signoff ROUTE_CORES=10`` of commit bdc7022
(``runs/README.rst``), ran the ECO level's targets on a copy of its own
final database, which repeats be-9's. Its netlist step and route repeated
eco-12's: 19,857 nets fixed in the first round, the same DRT-1231 retry,
router violations 171, 1 and 0 in pass 1, 2 and 0 in pass 2, 0 in pass 3,
53,958 cells and 9,513.1 um2. It ran without a stop, on 14 threads, in
2 h 06 min beside the frozen level's sign-off runs. The branch then
stopped at ``eco_gds`` on the recipe's race (fixed in 37e95c1). Its last
steps ran by hand from 37e95c1 on that database. The record run ended in
SIGNOFF PASS with 28 checks passed, and wrote the same figures as eco-12's
to ``signoff.csv``. The release run ended in SIGNOFF PASS with 29 checks
passed, and the ECO level's project checks passed.

5.3 The ECO branch of run be-14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run be-14, a clean ``make signoff ROUTE_CORES=10`` of commit 1edaf7f
(``runs/README.rst``), ran the ECO level's targets on a copy of its own
final database without a break. The route repeated eco-12's round for round
(router violations 171, 1 and 0; 2 and 0; 0) in 2 h 18 min on 14
threads beside the frozen level's sign-off runs; with 37e95c1's ``-j1``,
``eco_gds`` wrote the final stage and GDS. The record run ended in SIGNOFF
PASS with 28 checks passed and wrote eco-12's figures to
``signoff.csv``, the release run in SIGNOFF PASS with 29 checks
passed, and the ECO level's project checks passed.
