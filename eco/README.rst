=========================
Kildare-TLB ECO patches
=========================

The ECO level, ``kildare_tlb_eco``, takes an L1 parity error as a miss that
clears the way and refetches the translation, as section 15 of the
*Kildare-TLB specification* describes. Its RTL and test changes are patches
against the frozen sources, which stay as they are so that make still
rebuilds the frozen database.

``make eco_src`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``design.json`` to ``build/eco/src``, applies every patch in this folder in
name order with no fuzz, and points the copy's ``design.json`` at the copy.
It stops at the first patch that does not apply, and the copy from the last
good run then stays in place. ``signoff/kildare_tlb_eco.toml`` checks the
copy.

The patches are listed in the following table.

=============== ===============================================================
Patch           Contents
=============== ===============================================================
``bench.patch`` Testbench, reference model and tests of the ECO level, with a
                backdoor in the macro models that flips one bit of a stored
                word when the testbench defines ``FAKERAM7_BACKDOOR``
``rtl.patch``   Parity error marked in each way's match register at P1, taken
                as a miss at P2, or as fault code 4 on a lookup that carries
                the refetch mark, and passed to the invalidation sequencer,
                which holds ``seq_idle`` low for one cycle and clears the ways
                at the sets held in P3. A miss that read an error sets its
                warp's refetch mark in ``park_force_l1``, which only the
                replay woken by a good fill keeps through L. A good fill
                wakes as ``park_fault`` value 1, which the miss buffer's L1
                bit reads in place of ``force_l1``, and P1 reads the mark of
                its lookup's port and warp into ``op_p2.fill_write``
=============== ===============================================================

The testbench runs from the project's root, so a file that it opens by a
path such as ``tests/cases/NAME.scn`` is read from the frozen ``tests/``
unless the patch names the copy.

Proof of the surviving mutant
=============================

signoff's mutants check on the ECO level leaves one control mutant alive:
``!seq_drain`` stuck at 1 in the logic of ``idle_clear``
(``tlb_l1_issue.sv``). ``eco/proof/run.sh`` runs ``make eco_src``, writes
that mutant and a known-bad one (``idle_or_clear`` read from ``seq_sweep``
instead of ``seq_idle``) as copies of the issue unit in
``build/eco_proof``, and runs the SymbiYosys tasks of
``eco/proof/mutant_seq_drain.sby`` on the formal top
``eco/proof/mutant_seq_drain.sv``: the RTL and a copy side by side, each
with its own select unit, on the same inputs, every output of the two issue
units equal. The tasks and what each must end in are given in the following
table; the script exits with status 1 otherwise, and an error or time-out
counts as not passing.

======== ========== =========================================================
Copy     Task       Wanted
======== ========== =========================================================
mutant   ``prove``  PASS, by k-induction
mutant   ``nohold`` Not PASS: without the MMU's valid/ready hold rule the
                    induction fails (UNKNOWN)
bad      ``prove``  FAIL, with a counterexample a few cycles after reset
======== ========== =========================================================

The proof's clock comes from ``eco/proof/mutant_proof_clock.v``, read by
Yosys's own Verilog front end, which alone expresses the global clock that
drives it; ``mutant_proof_clock.sv`` declares it for ``read_slang``.
``.ci/run`` runs the script after ``make test``.

ECO on the routed database
==========================

The ECO level's database is built from the frozen block's final database
(``build/kildare_tlb``) by the following targets. None of them rebuilds a
frozen stage.

===================== ===========================================================================
Target                Result
===================== ===========================================================================
``make eco_synth``    The patched copy synthesised with the flow's own settings, in
                      ``build/kildare_tlb_eco_synth``; its ``1_2_yosys.v`` is the level's
                      ``files.synth``, which sign-off's ``equiv`` compares the ECO database with
``make eco_parity``   ``flow/scripts/eco_parity.tcl`` on a copy of the frozen ``6_final.odb``, then
                      ``flow/scripts/eco_route.sh``; ``5_route.odb`` in ``build/kildare_tlb_eco``
``make eco_gds``      The final stage's reports, netlist, SPEF and GDS of that database
``make write_views``  With ``WORK=build/kildare_tlb_eco``, the hand-off views of the ECO database
===================== ===========================================================================

Netlist change
--------------

The ECO script makes each hunk of ``rtl.patch`` on the frozen database by
query, with the procedures of ``flow/scripts/eco_logic.tcl``. It finds
registers by their RTL name, which synthesis keeps in front of the cell type
(``u_issue.seq_idle$_SDFF_PN0_``), and their output through the flop's
``QN`` pin. The nets ``inv_match_valid`` and ``u_issue.captured_set[7]``,
the request clock gate and the macro pins are found by name. No cell or net
number of the frozen run is used, so the script runs unchanged on a later
frozen database of the same RTL.

Most hunks change how the RTL reads a register. Such a hunk is made as a
substitution: within the fan-in of the register and clock gate inputs and
macro pins that the hunk changes, every gate that reads the register's
``QN`` net reads a new net instead, which carries the hunk's function of that
register. A gate of that cone that also feeds other endpoints is copied, and
the copy serves the changed endpoints, so that the rest of the logic is left
as it was. Three hunks add a term to a register input, and get one gate
between the pin and its net. The refetch mark gives each ``park_force_l1``
a new input, and the frozen gates of its old input are swept. The ENA pins
of the park clock gates (``u_lsu.g_warp[w].u_park_gate.u_icg``) are found
by instance name. The edits are listed in the following table.

======================= ========================================================= ==================
Hunk                    Edit                                                      Endpoints
======================= ========================================================= ==================
Wake kind               In bit 0 of each ``park_fault``, ``wake_fault_valid``      64 registers
                        taken as ``wake_fault_valid || wake_force_l1`` and
                        ``wake_fault[0]`` as ``wake_fault_valid ? wake_fault[0]
                        : wake_force_l1``
``f_fault[0]``          Taken as ``f_fault[0] && f_fault[1]``, so that value 1    Each port's L
                        is no fault                                               stage
Refetch mark            ``park_force_l1`` takes a new input: a P3 miss of its     64 registers
                        warp with ``write_pending``, or itself while its warp's
                        park gate enable is low or the pass keeps it
                        (``f_force_l1 && f_fault == 1``)
Miss slot L1 bit        ``f_force_l1`` taken as ``f_fault == 1``                  4 slot registers
Mark at P1              ``op_p2.fill_write`` gains ``lookup_read``'s input AND    1 register
                        the ``park_force_l1`` of ``op_p1``'s port and warp
Way match register      ``inv_match`` gains ``parity_error``'s input              10 registers
P2 valid bits           ``entry_valid`` taken as ``entry_valid && !inv_match``    10 registers
Parity fault            ``lookup_read`` taken as low where a way reads a parity   responses and P3
                        error and ``op_p2.fill_write`` is low
``inv_match_valid``     ORed with ``lookup_read`` at its root, behind its         capture gate,
                        buffers and inverters                                     ``match_q``
Capture mask            ``captured_set[7]`` taken as ``captured_set[7] &&         6 ``match_q``,
                        seq_probe``                                               ``write_pending``
``idle_or_clear``       ``seq_idle`` taken as ``idle_or_clear``, then             ``seq_idle``,
                        ``seq_idle`` gains ``&& !clear_due``                      ``seq_drain``,
                                                                                  request gate
``inv_busy``            ``seq_idle`` taken as no other state                      status register
Set addresses           ``scope_q`` taken as page scope and ``vpn_q[k]`` as       22 ``addr_in``
                        ``write_pending && clear_vpn[k]`` while ``seq_probe`` is
                        low
======================= ========================================================= ==================

The parity fault leaves ``hit`` unchanged, because ``usable`` already
requires no parity error. The event counters, the valid bits and the clear
keep ``lookup_read``. The set addresses need no other term: with
``seq_probe`` low the probe term of each address is then
``write_pending && clear_vpn``, which is the clear term of the patch, and the
reset walk's term keeps ``set_count``. ``clear_vpn`` is read from the P3
VPN registers, which synthesis names ``u_resolve.l0_write_vpn``.

A new gate whose master a spare gate has takes the nearest free spare within
``ECO_SPARE_REACH`` (30 um). The other new cells are placed beside their
logic, and only they move in legalisation. Gates left without a load are
removed, and their names are written to ``5_4_eco_frozen.toml`` in the ECO's
results. The ``except`` list of the ``[frozen]`` table in
``signoff/kildare_tlb_eco.toml`` must be that list from the run that the
table names.

Timing of the new cells
-----------------------

Every cell that the ECO makes is named ``eco_parity_N``; spares and frozen
cells are never sized or moved. Two procedures of ``eco_logic.tcl`` mend
the new logic's timing:

- ``eco::size``: each new cell on the worst path of an endpoint below the
  setup margin at SS takes the master of its function, of any drive and Vt,
  that gives that endpoint most slack, unless the hold slack at its output
  then falls below the hold margin and below its own.
- ``eco::hold_buffers``: each endpoint below the hold margin at FF whose
  worst path passes a new cell gets a ``HOLD_BUF_CELL`` ahead of that
  cell's input, one a round, up to four rounds.

They run twice: in ``eco_parity.tcl`` on placement-estimated parasitics,
with 30 ps more setup margin, and in ``eco_route.tcl`` on the extracted
routed database, with the frozen flow's ECO margins (5 ps setup, 10 ps
hold). On be-9's copy the estimate read the parity fault's path 115 ps
better than the extracted database (+49.7 against -65.8 ps at SS).

Route
-----

The incremental global route starts after the edits, because with it
running removed nets crashed it at its end. Every net whose pins changed
loses its wires and is routed again. The incremental route knows only the
nets that existed when it started or were created while it ran, so each net
that the edits created is made again while it runs and takes the pins of
the first (``eco::reroute``); before this, the 102 new nets of be-9's copy
had no guides and stayed unrouted.

``flow/scripts/eco_route.sh`` then routes in passes of rounds, each step a
session of its own. The first round of each pass (``eco_route.tcl`` with
``ECO_ROUTE_ALL`` = 1, ``ECO_PARITY_ROUTE_WHOLE`` in the Makefile) routes
the whole design again: every signal net loses its wire and keeps its
guides, those of the frozen global route or, for a changed net, of the
incremental one, and the router runs the route stage's
``DETAILED_ROUTE_END_ITERATION`` (16) passes with no wire fixed or held.
A round of the changed nets beside fixed neighbours did not converge on
this RTL's layout (``runs/eco_level_signoff.rst``, section 4). Every later
round routes the signal nets without a wire, and every net with a wire shape within ``ECO_PARITY_ROUTE_RIP``
(2 um) of their guides loses its wire and is routed with them on its own
guides. Every signal net with a wire shape within 1 um of the routed
nets' guides is fixed: its wire is written out in DEF (``write_def``),
read back with the routing type FIXED (``eco_fixed_def.py``,
``read_def -floorplan_initialize``), and put back as it was after the
route. The router judges every rule between a fixed wire and a routed one,
and never moves a fixed wire. Every other signal net is held: its wire is
detached, its guides are dropped, its instance pins are disconnected and
the net is made special, with its shapes within 5 um of the routed nets'
guides standing as special wires, and its pins and wires are connected
again afterwards. When the router stops on a pin without an access point
(DRT-1231), the net of that pin loses its wires too and the router runs
again.

A round's count is the router's violations that name a routed net; the
others lie between fixed or held wires, which the router cannot move.
After a round with such violations, ``eco_reroute.tcl`` gives every signal
net named in them new guides, and the next round routes those nets, up to
``ECO_PARITY_ROUTE_ROUNDS`` (5) rounds, each after the first of
``ECO_PARITY_ROUTE_END_ITERATION`` (10) passes. The router does not judge
corner spacing and end-of-line rules against special wires, so with
``ECO_PARITY_ROUTE_CHECK`` (1) a later round that the router leaves clean
is also checked by the router's checker, in a session of its own with
every net ordinary, in boxes along the rows of the routed nets' guide bins.
Only its violations between a routed net and a held one decide the next
round, since the checker also reports corner spacing, spacing and
end-of-line keep-out on wires that the router passed where nothing is held
(five on the route stage's result of the flow's small example design).
The incremental global route runs in a session of its own, since after a
detailed route in the same session its guides missed the nets' pins
(DRT-0218).

``eco_timing.tcl`` then isolates frozen nets on failing paths from the new
cells they feed, sizes the new cells, repairs the nets over the slew limit
where new cells drive them (another master of the driver's function) or
load them from a frozen driver (a new buffer ahead of those loads), and
hold-buffers the new cells on the extracted database, and a further pass
of rounds routes the result, up to ``ECO_PARITY_TIMING_STEPS`` (1) timing
steps. ``eco_setup.tcl`` then swaps
cells on the worst paths of endpoints below the setup margin at SS to
SLVT, and after that cells on the worst paths of endpoints below the hold
margin at FF one flavour slower, one at a time and kept only where the
endpoint gains with the other check and slew no worse: new gates, the
spares that took new gates and frozen gates alike, since a swap keeps the
footprint and every wire and the frozen database check allows it. The
hold swaps serve the frozen paths, whose wires the first round drew
again. ``eco_finish.tcl`` places the fill, checks that every net is routed
and writes ``5_route.odb``. Each session starts with ``eco_session.tcl``.

State on be-22's frozen database (run be-23)
--------------------------------------------

The targets of ad6d8b1 built the ECO level on be-22's frozen database, this
RTL with the mended power grid (``runs/eco_level_signoff.rst``): 136
frozen cells removed (the ``[frozen]`` list), 8 spare gates, 261 new
cells and 12 hold buffers, then 19 more cells in the timing step (6
isolation buffers, 13 slew buffers). Both passes of the route, each a whole route, ended with 0
violations. After the setup and hold swaps the record run passed every
check but two: gatesim (its ``tool:`` rows) and slack, with setup at SS
-22.04 ps on ``u_miss_queue.event_fill[0]`` and ``[1]``, which the setup
swaps could not mend (``signoff/pending``). Cell area 9,714.22 um2
(+0.21%), hold +9.75 ps, power 66.08 mW.

State on the frozen databases of runs be-9 and be-18
----------------------------------------------------

These trials ran the earlier ``rtl.patch``, which answered fault code 4 to
every replay woken by a good fill that read a parity error, and the script
of that change. The refetch mark of the current patch ran inside run
be-18's ``make signoff`` on be-18's final database: 94 frozen cells left
without a load and removed (the ``[frozen]`` exception list), 9 spare
gates, 251 new cells and 3 hold buffers, cell area 9,506.3 um2 (+0.21%),
and an estimate before the route of -33.1 ps of setup at SS and -27.7 ps of
hold at FF. Its route's first round came down from 4,496 to 176 router
violations in nine passes before the kernel stopped it for want of memory
(``runs/release_1_1_signoff.rst``, section 7). Its timing after the route
and its sign-off have not been run.

Trial eco-8 ran these targets of commit 1ffda5b, with every neighbour held
as special wires, on a copy of be-9's final database (``runs/eco_runs.rst``,
section 4): 10 spare gates and 98 new cells (92 gates of the change, 4 hold
buffers, 2 isolation buffers), cell area +0.10%, no frozen cell moved or
removed, setup +4.7 ps at SS and hold +3.1 ps at FF. Sign-off's ``slack``,
``equiv``, ``frozen`` and ``goals`` checks passed; its ``routing``, ``drc``
and ``lvs`` checks failed on 113 violations of routing rules, one of them a
short, each between a net that the route routed and one that it held, which
the router does not judge in full.

Trials eco-11 and eco-12 ran the route with fixed neighbours
(``runs/eco_runs.rst``, sections 3.4 and 5). eco-12, with the script fault
of eco-11 mended, routed to 0 router violations in the last round of each
pass: 10 spare gates and 99 new cells (92 gates of the change, 5 hold
buffers, 2 isolation buffers), cell area +0.10%, no frozen cell moved or
removed. ``signoff run signoff/kildare_tlb_eco.toml --record`` on its
database ended in SIGNOFF PASS (28 checks passed; ``routing``, ``drc`` and
``lvs`` clean; setup +5.2 ps at SS, hold +3.1 ps at FF), and ``--release``
in SIGNOFF PASS (29 checks passed). The ECO level is signed off on
eco-12's database.
