Kildare-TLB runs
================

1 Runs
------

Each run of the flow that decided something is listed below, with its record.
Figures are at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% derates and 30 ps setup uncertainty, and rest on the
typical-only fakeram views, so they are estimates. Area is the standard-cell
area and cells the standard-cell count, both without taps. Hold and DRC are
not measured before the clock tree and routing, and the overflow is the global
placer's estimate.

========== ============================= ========= ======= ====== ====== ======== ===== ========= ======== ===============================
Run        RTL                           Stage     WNS ps  TNS ps Hold   Overflow DRC   Area um2  Cells    Record
========== ============================= ========= ======= ====== ====== ======== ===== ========= ======== ===============================
place-1    edits before 01d3c06          placement +56.4   0.0    n/a    n/a      n/a   4,974     26,527   placement_trial.rst, 3.2
place-2    1f55575                       placement +64.4   0.0    n/a    0.41     n/a   4,930     26,048   placement_trial.rst
place-3    1f55575 and the miss queue,   placement +20.4   0.0    n/a    10.3     n/a   8,339     45,372   placement_trial.rst
           fill and resolve, uncommitted
place-4    2c51641 (L0_ENTRIES 20)       placement +6.0    0.0    n/a    n/a      n/a   8,370     46,342   clear_paths.rst
place-5    bd9e057                       placement +23.9   0.0    n/a    n/a      n/a   8,508     46,641   clear_paths.rst
place-6    cca101a (CI run)              placement +12.2   0.0    n/a    n/a      n/a   8,501     47,274   clear_paths.rst
cts-0      as place-3                    tree,     -96.6   -2,347 -171.1 n/a      n/a   9,023     47,683   clock_tree_trial.rst
                                         stopped
be-1       bd9e057, placed as place-5    tree      +0.4    0.0    +2.5   n/a      n/a   9,762     58,426   backend_first_run.rst
be-2       cca101a                       tree      -1.1    -3.0   +3.4   n/a      n/a   9,890     59,967   backend_first_run.rst
be-3       940470e, flow cc75d68         global    -1.4    -1.4   +5.0   0        n/a   9,402     52,767   first_routed_run.rst
                                         route
place-7    940470e, flow 1f6af91 (CI     placement -60.7   -60.7  n/a    n/a      n/a   8,538     47,597   first_routed_run.rst
           run), spares and macro gap
be-4       940470e, flow 9570e34 to      global    -5.4    -17.4  +4.0   0        n/a   9,511     54,142   routed_run.rst
           e8b4cba                       route
be-4       as above                      detailed  -22.0   -313.2 -6.7   n/a      0     9,511     54,142   routed_run.rst
                                         route
be-5       790083e (clean make signoff   tree      +15.7   0.0    +8.7   n/a      n/a   9,397     52,795   closure_run.rst
           of 2e6b188)
be-5       as above                      global    +16.4   0.0    +10.3  0        n/a   9,511     54,211   closure_run.rst
                                         route
be-5       as above                      detailed  -12.2   -12.2  +4.1   n/a      0     9,511     54,211   closure_run.rst
                                         route
be-5 ECO 1 as above, ECO stage of        ECO       +6.5    0.0    +4.1   n/a      0     9,511     54,211   closure_run.rst
           5cf7520                       (swaps)
be-6       clean make signoff of c2d9cd4 global    +17.1   0.0    +11.0  0        n/a   9,438     53,220   second_closure_run.rst
           and 7d06e05                   route,
                                         stopped
be-7       clean make signoff of 94475f1 tree      +17.9   0.0    -8.0   n/a      n/a   9,407     52,859   second_closure_run.rst
be-7       as above                      global    +17.1   0.0    +11.0  0        n/a   9,438     53,220   second_closure_run.rst
                                         route
be-7       as above                      detailed  -20.1   n/r    +1.8   n/a      0     9,438     53,220   second_closure_run.rst
                                         route
be-7       as above                      ECO       +5.3    0.0    +1.8   n/a      0     9,438     53,220   second_closure_run.rst
                                         (swaps)
be-8       as be-7 (repeat)              global    +17.1   0.0    +11.0  0        n/a   9,438     53,220   second_closure_run.rst
                                         route,
                                         stopped
leaf-3     94475f1 and the leaf slew     tree      +17.1   0.0    +9.5   n/a      n/a   9,440     53,082   third_closure_run.rst
           bound (72ffffd's scripts),
           from be-8's placement
leaf-3     as above                      global    +17.0   0.0    +9.8   0        n/a   9,503     53,859   third_closure_run.rst
                                         route
be-9       clean make signoff of 72ffffd tree      +17.1   0.0    +9.5   n/a      n/a   9,440     53,082   third_closure_run.rst
be-9       as above                      global    +17.0   0.0    +9.8   0        n/a   9,503     53,859   third_closure_run.rst
                                         route
be-9       as above                      detailed  -11.0   -25.7  +3.2   n/a      0     9,503     53,859   third_closure_run.rst
                                         route
be-9       as above                      ECO       +6.1    0.0    +3.2   n/a      0     9,503     53,859   third_closure_run.rst
                                         (swaps)
be-10      clean make signoff of 3b9795d synthesis n/a     n/a    n/a    n/a      n/a   n/a       n/a      this table
                                         stopped
be-11      clean make signoff of a2c375f detailed  n/a     n/a    n/a    n/a      n/a   n/a       n/a      this table
                                         route,
                                         killed
be-12      clean make signoff of e417b46 ECO       +6.1    0.0    +3.2   n/a      0     9,503     53,859   this table
                                         (swaps)
be-13      clean make signoff of bdc7022 ECO       +6.1    0.0    +3.2   n/a      0     9,503     53,859   this table
                                         (swaps)
be-14      clean make signoff of 1edaf7f ECO       +6.1    0.0    +3.2   n/a      0     9,503     53,859   this table
                                         (swaps)
be-15      make final of b26c00d (flow   global    +17.0   0.0    +9.8   0        n/a   9,503     53,859   release_1_1_trials.rst
           of release 1.0)               route
be-15      as above                      ECO       +6.1    0.0    +3.2   n/a      0     9,503     53,859   release_1_1_trials.rst
                                         (swaps)
t1         be-15's placement, tree of    global    +17.3   0.0    +11.0  0        n/a   9,374     52,781   release_1_1_trials.rst
           t1 (not committed)            route
t2         be-15's placement, a5b0a0d    global    +16.4   0.0    +10.6  0        n/a   9,387     52,847   release_1_1_trials.rst
                                         route
t3         be-15's placement, t2 and     global    +17.1   0.0    +7.0   0        n/a   9,330     51,562   release_1_1_trials.rst
           delay cells for hold          route
t4         be-15's placement, t3 and     global    +15.9   0.0    +11.0  0        n/a   9,349     51,770   release_1_1_trials.rst
           scan leaves latest first      route
t5         t4's tree, leaf balance at    global    n/a     n/a    n/a    n/a      n/a   n/a       n/a      release_1_1_trials.rst
           global route                  route,
                                         crashed
e1         be-15's routed database, ECO  ECO       +5.4    0.0    +2.9   n/a      0     9,503     53,859   release_1_1_trials.rst
           stage with leakage recovery   (swaps)
be-16      t3's global route (5f17d67's  detailed  n/a     n/a    n/a    n/a      2     9,330     51,562   release_1_1_trials.rst
           tree)                         route,
                                         stopped
be-17      t3's global route again,      detailed  -16.5   -106.5 -1.7   n/a      0     9,330     51,562   release_1_1_trials.rst
           router under jemalloc         route
be-18      make signoff of 30d08f0, then tree      +11.7   0.0    -2.4   n/a      n/a   9,444     52,561   release_1_1_signoff.rst
           of 67ad3c6 from the ECO stage
be-18      as above                      global    -5.3    -19.5  +8.0   0        n/a   9,487     52,955   release_1_1_signoff.rst
                                         route
be-18      as above                      detailed  -36.3   -937.8 +1.6   n/a      0     9,487     52,955   release_1_1_signoff.rst
                                         route
be-18      as above                      ECO       +5.3    0.0    +1.9   n/a      0     9,487     52,955   release_1_1_signoff.rst
                                         (swaps)
be-18      09451f3, ECO level (third     ECO level -51.2   -51.2  +1.8   n/a      1     9,507     53,122   release_1_1_signoff.rst
           start)                        routed
place-8    1693277 (sharing rule)        placement +26.1   0.0    n/a    n/a      n/a   8,804     50,238   release_1_1_signoff.rst
be-19      make final of ed0a8f6, then   placement +26.1   0.0    n/a    n/a      n/a   8,804     50,238   sharing_rule_run.rst
           of a582285 from the ECO stage
be-19      as above                      tree      -7.9    -9.7   +7.8   n/a      n/a   9,629     54,513   sharing_rule_run.rst
be-19      as above                      global    +17.1   0.0    +11.0  0        n/a   9,687     55,136   sharing_rule_run.rst
                                         route
be-19      as above                      detailed  -12.2   -17.3  -0.6   n/a      0     9,687     55,136   sharing_rule_run.rst
                                         route
be-19      as above                      ECO       +5.1    0.0    +2.5   n/a      0     9,687     55,136   sharing_rule_run.rst
                                         (swaps)
clk-2      be-19's tree database, global global    +17.9   0.0    +11.0  0        n/a   9,694     55,246   clock_spread.rst
           route with the clk balance    route
clk-2      as above                      detailed  -6.4    -10.4  +1.0   n/a      0     9,694     55,246   clock_spread.rst
                                         route
clk-2      as above                      ECO       +5.7    0.0    +9.5   n/a      0     9,694     55,246   clock_spread.rst
                                         (swaps)
be-20      clean make signoff of 6ebefb3 tree      -7.9    -9.7   +7.8   n/a      n/a   9,629     54,513   release_1_1_layout.rst
be-20      as above                      global    +17.9   0.0    +11.0  0        n/a   9,694     55,246   release_1_1_layout.rst
                                         route
be-20      as above                      detailed  -5.0    -8.9   +0.7   n/a      0     9,694     55,246   release_1_1_layout.rst
                                         route
be-20      as above                      ECO       +6.4    0.0    +9.3   n/a      0     9,694     55,246   release_1_1_layout.rst
                                         (swaps)
be-20      as above, ECO level           ECO level n/a     n/a    n/a    n/a      n/a   n/a       n/a      release_1_1_layout.rst
                                         route,
                                         stopped
be-20      make signoff_eco of 6ebefb3   ECO level n/a     n/a    n/a    n/a      2,944 9,712     n/a      release_1_1_layout.rst
           by hand on be-20's frozen     round 1
           database
be-21      make final of 61b214a, clean  tree      -7.9    -9.7   +7.8   n/a      n/a   9,629     54,513   eco_whole_route.rst
be-21      as above                      global    +17.9   0.0    +11.0  0        n/a   9,694     55,246   eco_whole_route.rst
                                         route
be-21      as above                      detailed  -6.4    -10.4  +1.0   n/a      0     9,694     55,246   eco_whole_route.rst
                                         route
be-21      as above                      ECO       +5.7    0.0    +9.5   n/a      0     9,694     55,246   eco_whole_route.rst
                                         (swaps)
be-21      make eco_parity of a9a7cfe,   ECO level n/a     n/a    n/a    n/a      3     9,712     n/a      eco_whole_route.rst
           by hand on be-21's frozen     whole
           database                      route,
                                         stopped
                                         in pass 8
be-22      make final of fab819a (M8     tree      -7.9    -9.7   +7.8   n/a      n/a   9,629     54,513   supply_grid_drc.rst
           straps mended), clean
be-22      as above                      global    +17.9   0.0    +11.0  0        n/a   9,694     55,246   supply_grid_drc.rst
                                         route
be-22      as above                      detailed  -5.0    -8.9   +0.6   n/a      0     9,694     55,246   supply_grid_drc.rst
                                         route
be-22      as above                      ECO       +6.4    0.0    +9.2   n/a      0     9,694     55,246   supply_grid_drc.rst
                                         (swaps)
be-23      make signoff of fa6b1fa in    ECO level -115.5  -3,239 +9.2   n/a      0     9,712     55,383   eco_level_signoff.rst
           be-22's folder, on be-22's    pass 1
           frozen database               (whole)
be-23      as above, pass 2 with         ECO level n/a     n/a    n/a    n/a      n/a   9,714     55,402   eco_level_signoff.rst
           neighbours fixed (36,739      pass 2,
           violations after its first    stopped
           pass)
be-23      pass 2 by hand at ad6d8b1     ECO level -112.7  -1,917 +9.0   n/a      0     9,714     55,402   eco_level_signoff.rst
                                         pass 2
                                         (whole)
be-23      as above                      ECO level -22.0   -42.9  +9.8   n/a      0     9,714     55,402   eco_level_signoff.rst
                                         (swaps)
========== ============================= ========= ======= ====== ====== ======== ===== ========= ======== ===============================

Run be-10 was stopped by hand in synthesis, to start again with the ECO
level's route rounds. Run be-11's detailed route was stopped by the kernel
(out of memory, 1 h 35 min into the route, 26.4 GB) while a trial of the
ECO level and a sign-off run of its database ran beside it on the same
machine; since then nothing large runs beside a frozen detailed route, and
the ECO level's trials run with the kernel told to stop them first. The
parity ECO's trials, on copies of be-9's final database, are listed in
``eco_runs.rst``. Run be-12 repeated be-9 stage by stage: each detailed
route pass's violation count (26,986, 4,152, 3,357, 161, 13, 4, 4, 3 and 0)
and the ECO stage's 13 Vt swaps. Its ``signoff`` step ended in SIGNOFF
ERROR, since ``signoff`` refuses ``--release`` with ``--record`` in one run;
its ECO branch was stopped by hand, since e417b46's route step could not end;
its project checks ran. ``signoff run signoff/kildare_tlb.toml --record`` on
its final database, run by hand after it, ended in SIGNOFF PASS with 27
checks passed and the figures of be-9's record. ``signoff run --release
signoff/kildare_tlb.toml``, run by hand on the same database from a clone of
6bcb491 (which changes, after e417b46, only the ECO level's scripts and
settings, documents and ``make signoff``'s recipe), ended in SIGNOFF PASS
with 28 checks passed; its ``lock`` check was not applicable there, since
the clone's location has no locked limits beside it, and ``signoff lock``
in the project's own tree passed (0 of 2 locked files missing or changed).

Run be-13 (``make signoff ROUTE_CORES=10`` of bdc7022 in a clean clone,
build folder empty, started with nothing else running; a CI run and a
``signoff --release`` of trial eco-12 ran beside its detailed route) built
the frozen block again pass for pass as be-9: detailed route 26,986, 4,152,
3,357, 161, 13, 4, 4, 3 and 0 violations, final database 2 h 28 min after
the start. Its frozen branch's ``signoff --record`` ended in SIGNOFF PASS
(27 checks, figures equal to be-9's record), its ``--release`` in SIGNOFF
PASS (28 checks), and the project checks of the frozen database passed. Its
ECO branch synthesised the patched RTL and routed the change on a copy of
its own final database round for round as trial eco-12 (171, 1 and 0
violations; 2 and 0; 0; 2 h 06 min on 14 threads beside the frozen
sign-off runs; a 24 GB swap file was added to the machine beforehand, and
about 1 GB of it was used). Its ``eco_gds`` step then failed: the
flow's ``do-finish`` and ``do-gds``, named on one command line, ran side by
side under the recipe's ``-j2``, and the GDS merge found no
``6_final.def``. Commit 37e95c1 runs the flow's steps with ``-j1``. The
ECO branch's last steps (``make eco_gds``, ``make write_views
WORK=build/kildare_tlb_eco``, ``signoff --record`` and ``--release`` of
``signoff/kildare_tlb_eco.toml`` and the ECO checks) then ran by hand from
37e95c1 in the same clone, on the database be-13 had routed. The record run
ended in SIGNOFF PASS (28 checks) with figures equal to eco-12's in
``signoff.csv``, the release run in SIGNOFF PASS (29 checks), and the ECO
checks (check_routed, check_scan, check_vt, check_views, check_views_bad)
passed. The script that ran these steps, with the recipe's commands, is not
committed.

Run be-14 (``make signoff ROUTE_CORES=10`` of 1edaf7f in a clean clone,
build folder empty, started with nothing else running; a CI run of e40e530
and the formal proof of ``eco/proof`` ran beside its detailed route, which
took 2 h 27 min against be-13's 2 h 05) ran from start to end without a
break, in 5 h 54 min. Its frozen branch built the block pass for pass as
be-9 (detailed route 26,986, 4,152, 3,357, 161, 13, 4, 4, 3 and 0
violations); its ``signoff --record`` ended in SIGNOFF PASS (27 checks
passed), its ``--release`` in SIGNOFF PASS (28), and its project checks
passed. Its ECO branch built the ECO database round for round as eco-12
(router violations 171, 1 and 0; 2 and 0; 0; 2 h 18 min on 14 threads
beside the frozen sign-off runs), then its GDS, views, ``signoff --record``
(SIGNOFF PASS, 28 checks passed), ``--release`` (SIGNOFF PASS, 29)
and project checks, all passed. Both record runs wrote the figures already
in ``signoff.csv``. The machine's 47 GiB of memory peaked at 45.7 GiB in use while
the ECO route ran beside the frozen sign-off runs, with 402 MiB of a
24 GiB swap file in use; the swap file was added before the run and removed
after it.

From the clock tree on, WNS and TNS are the setup slack at SS and hold is the
hold slack at FF, with the flow SDC (the functional constraints with
scan_enable free) and placement parasitics, or global-route parasitics at
global route, or the flow's extraction after detailed routing. DRC is the
router's count of violations. Area and cells then include the clock tree
and the hold buffers. Run cts-0 gives its figures before repair. The
sign-off figures of each routed run are in its record. signoff.csv holds
those of be-22's frozen database (rows ``kildare_tlb``), written by its
record run at 516ac24 (SIGNOFF OPEN, ``supply_grid_drc.rst``, section 5)
and written again unchanged by be-23's at fa6b1fa, and those of be-23's
ECO level (rows ``kildare_tlb_eco``), written by its record run at
ad6d8b1, which ended in SIGNOFF FAIL on setup at SS
(``eco_level_signoff.rst``, section 6). n/r: not recorded (be-7's
routed TNS was lost with its machine; 3 endpoints failed).
