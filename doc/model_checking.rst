=========================
Protocol model checking
=========================

1 Design
========

The miss queue, fill, invalidation and L0 write rules of Kildare-TLB are
checked in two Murphi models. The message model
(``model/tlb_messages.m``) treats the lookup ports, the TLB and the MMU as
agents that exchange requests, responses, miss requests, fills, invalidations
and a core reset in any order, and any message that its receiver does not
expect in its state is an error. The pipeline model (``model/tlb_pipeline.m``)
advances the F and L stages of both ports and the P0 to P3 stages of the L1
pipeline one clock edge at a time, with every table that these stages read and
write, and only the holds and bypasses of the *Kildare-TLB specification*. It
also holds the registers that share free miss queue entries among retried
requests, and checks that rule against the bound of the *Kildare-TLB
interface*, section 7.8.

Both models are sized where requests first collide: two warps, two miss queue
entries and two pages, of which page Y is a 2 MB page that holds the two
requested VPNs Y0 and Y1, and page X is a 4 KB page. Translations are
represented by a version number per page. A page table change creates the next
version, which is either a new mapping or "not mapped", and the invalidation
that follows it retires every older version of the pages it covers when it
completes. At that size no retried request takes an entry while the other
port holds one, so the pipeline model is also checked with three warps and
one miss queue entry.

``make model`` runs ``model/run_models.sh``, which checks the three
configurations given in the following table. The two pipeline configurations
are generated from ``model/tlb_pipeline.m`` by changing its size constants and
removing covers (section 4).

======================== ===================================================================
Configuration            Sizes
======================== ===================================================================
``tlb_messages``         As section 2.1 gives
``tlb_pipeline``         As section 3.1 gives
``tlb_pipeline_sharing`` Three warps (warp 0 on ``lsu``, warps 1 and 2 on ``tex``), one miss
                         queue entry, four requests, the lookups enabled, no page table
                         change and no invalidation
======================== ===================================================================

The script generates each checker with rumur (Debian package ``rumur``,
version 2025.02.02) for ``MODEL_THREADS`` threads (4 by default), compiles it
with ``cc -O2 -mcx16`` and runs it for at most ``MODEL_TIME_LIMIT`` seconds
(300 by default) in ``MODEL_WORK_DIR`` (``build/model`` of the repository by
default). It fails when a configuration reports an error, a deadlock, a cover
that was never reached or no result in time. It installs nothing and fails
when rumur, cc, perl or timeout is missing. ``MODEL_RETRY_RULE`` replaces the
sharing rule in both pipeline configurations with one of the rules of
section 7.2, which must then fail.

2 Message model
===============

2.1 Contents
------------

The agents and their state are given in the following table.

================ ================================================================================
Agent            State and steps
================ ================================================================================
Requesters       Two warps, ``lsu`` warp 0 and ``tex`` warp 0, which are symmetric (a scalarset).
                 Each sends one request at a time for X, Y0 or Y1 in context 0
Port             L0 lookup on arrival, miss buffer, parked state (queued, retry mark, or woken
                 with a plain, ``force_l1`` or fault replay). A woken replay is answered or looks
                 up again at any later step
L1 pipeline      Up to two operations between P0 and P3, in order. P0 reads or writes the L1,
                 P3 answers an L1 hit and refills the L0, merges, allocates or marks for retry,
                 and completes fills
Caches           L0 and L1 as one translation per page
Miss queue       Two entries with sent, presented, stale, exact VPN, waiters and age, the
                 next-request register and the request register of the *Kildare-TLB
                 specification*, section 7.2
Fill input       One held fill, taken by P0 when no invalidation is pending
Invalidation     Taken, drained, then L0 clear with stale marking and fault replay conversion,
                 then L1 clear and ``mmu_inv_ready``
MMU              Two request slots, a walk at receipt, fills in any order, one page table change,
                 one invalidation of page, context or all scope (context 1 has no pages), and
                 one core reset, at which it drops this core's requests and fills
================ ================================================================================

The run starts with the L0 and L1 lookups both enabled or both disabled, and
with page X mapped or not mapped. The budgets are three requests in all, one
page table change, one invalidation and one core reset.

2.2 Unexpected messages
-----------------------

Each of the following is an error: a response to a warp that has no request,
a request from a warp whose port still holds one, a fill that matches no sent
entry, a request register that names a freed or sent entry when the MMU takes
it, a second outstanding miss request for one (context, VPN) at the MMU, and
more outstanding requests than queue entries.

3 Pipeline model
================

3.1 Contents
------------

Each call of the clock rule computes one edge from the registers of the cycle
and the inputs chosen for it, as the following table shows.

====================== ==================================================================================
Part                   Contents
====================== ==================================================================================
Port stages            Two-entry input buffer with registered ``ready``, F register with filter hit and
                       L0 index, L stage, two-entry miss buffer. A woken replay enters F ahead of the
                       input buffer, in rotating warp order. The L stage holds an L0 hit or a fault
                       replay when an L1 result of its port is in P2, and holds a miss only when the
                       miss buffer stays full
Last-page registers    One register per warp with page and L0 index. It is written by an L0 search hit
                       and cleared in the cycle that its entry is written or cleared. An update that
                       lands at that edge is dropped one cycle later
L0                     Two entries with page, version and NRU bit, searched by both L stages. The write
                       from P3 overwrites the entry of the same page, else takes the lowest invalid,
                       else the lowest with a clear NRU bit
L1 pipeline            P0 grants a fill ahead of lookups, which alternate between ports. P0 reads or
                       writes the L1, P2 writes the response register, P3 refills the L0, merges,
                       allocates or marks for retry, and completes fills
Miss queue             Two entries, the next-request and request registers, ``mmu_req_ready`` as an
                       input of the cycle
Fill input             Fill register with registered ready
Invalidation           Sampled, drained, then the clear step (L0 entries and every pointer to them,
                       stale marking, fault replay conversion), one L1 step and ``mmu_inv_ready``
Sharing registers      A retried bit per warp, a rotation point per port and the last port register
Checker counts         For each retried warp, the entries allocated to other warps since its first
                       retry mark. The consecutive cycles with an entry free and a request retried
====================== ==================================================================================

In ``tlb_pipeline`` warp 0 is on ``lsu``, and warp 1 is on ``lsu`` or ``tex``
as the start state chooses, so that both the collisions within one port and
those between ports are explored. The start state also sets ``CTRL`` to 0xF or
to 0. Page X starts not mapped and page Y mapped. In each cycle each port may
take a request from one idle warp for X, Y0 or Y1, the MMU may take the
presented request, send the fill of one outstanding request, and once flip
the mapping of a page and send the invalidation that follows (page X, page Y
by VPN Y1, or context scope). The budgets are three requests and one
invalidation.

3.2 Sharing of free entries
---------------------------

The model follows the sharing rule of the *Kildare-TLB specification*,
section 7.1. A warp's retried bit is set by its first retry mark and cleared
at the edge at which its request merges into or allocates an entry, or at
the edge after its response, because the RTL reads the response register to
clear it. While no retried bit is set, a miss takes the lowest free entry.
While one is set on either port, only the port's turn holder may allocate,
and while both ports have one, the turn holder of the port named by the last
port register is refused as well. An allocation by a retried request sets
its port's rotation point to its warp and the last port register to its
port. In every cycle that begins with an entry free, as the valid bits of
the entries show, each port's turn holder is woken as a plain replay at the
edge if it is marked for retry, and it enters F in the rotating replay order
from the next cycle. The model keeps no register of the free state. A fill
wakes no retried warp. The rotation points start at the highest warp and the
last port register at ``lsu``, so ``tex`` takes the first entry that retried
requests of both ports contend for.

The checker keeps two counts beside the design's state. Each allocation adds
one to the count of every other retried warp whose request is not yet
answered, and a warp's count starts at 0 with its first retry mark. The stall
count gives the consecutive cycles that end with an entry free while some
request is retried.

4 Properties
============

The properties checked are given in the following table. Every assertion and
invariant is checked in every reached state or step.

=========== ====================================================== ============ ===========
Group       Property                                               Messages     Pipeline
=========== ====================================================== ============ ===========
Ownership   A page is held by at most one L0 entry                 (by design)  invariant
Ownership   A last-page register or F register hit names an entry  --           invariant,
            that maps its page, apart from a landing update in                  assertion
            the cycle before its drop
Ownership   Every waiting request is in exactly one place (buffer, invariant    invariant
            stage, queue entry, retry mark or woken)
Ownership   At most one queue entry per (context, VPN), and the    invariant    invariant
            request registers name live entries that are not sent
Data        A response is for the requested page, its version was  assertion    assertion
            not retired at the request, and its fault code
            matches the page table
Data        No translation retired by a completed invalidation is  assertion    assertion
            returned or installed in the L0 or L1 afterwards
Order       Every sent entry waits for its own fill                invariant    error on an
                                                                                unmatched fill
Order       No lookup or fill enters P0 while an invalidation is   assertion    invariant,
            pending, and at completion neither the L0 nor the L1                assertion
            holds a retired translation
Order       A replay woken by a good fill finds the fill's L1      assertion    assertion
            write unless an invalidation intervened
Order       At most one response per port and edge                 --           error
Sharing     While a request is retried, at most 2 *W* - 1 entries  --           invariant
            go to other warps after its first retry mark
Sharing     No entry stays free beside a retried request for more  --           invariant
            than 20 consecutive cycles
Sharing     A retried request is the waiter of no entry            --           invariant
Liveness    From every state a state in which every request is     liveness     liveness
            answered is reachable
=========== ====================================================== ============ ===========

*W* is the number of warps on the retried request's port. The bound of
2 *W* - 1 is the 63 entries of the *Kildare-TLB interface*, section 7.8, at
32 warps a port. The stall limit of 20 cycles is the longest run that
``tlb_pipeline_sharing`` reaches (in a copy with a cover for each count, 20
is hit and 21 is not), so that invariant holds the rule to the reached figure
rather than to a derived bound. In ``tlb_pipeline`` the longest run is 8
cycles.

Each model also holds covers for the races it must reach, and a cover that is
never hit fails the run. Among them are a merge while the entry's fill is in
flight, a merge into a stale entry, a stale entry taking its own fault fill, an
entry kept stale because it is presented, an entry freed as it would move to
the request register, a request parked with a retry mark, a fault replay
turned into a plain replay, a fill held back by a written fill of its page,
both ports hitting the L0 in one cycle, an L0 hit and a fault replay held by a
reservation, a miss leaving L at a reserved edge, and every kind of pointer
clear. The message model covers a retry mark woken by a freed entry, under
the rule that the design replaced (section 6). The pipeline model covers a
turn holder woken by a free entry and a retried request taking an entry.

The covers of the sharing rule are given in the following table, with the
configurations that keep each. The sharing configuration keeps no other
covers.

======================================================== ================ ========================
Cover                                                    ``tlb_pipeline`` ``tlb_pipeline_sharing``
======================================================== ================ ========================
Request parked with a retry mark                         yes              yes
Turn holder woken by a free entry                        yes              yes
Retried request takes an entry                           yes              yes
Retried request takes an entry with both ports retried   --               yes
Retried request takes an entry after 2 *W* - 1 to others --               yes
Turn holder refused at its port's turn                   --               yes
New miss marked for retry beside a free entry            --               yes
Retried request answered without an entry                --               yes
======================================================== ================ ========================

The bound of 2 *W* - 1 is reached for the ``lsu`` warp of the sharing
configuration (*W* = 1). For the ``tex`` warps (*W* = 2) at most two entries
go to others at four requests, against a bound of three.

The liveness property is rumur's: from every reached state some path reaches
a state with every request answered. It finds a request that can never be
answered, such as the endless replay of section 7, but not a starvation that
some other schedule escapes. The wait of a retried request is bounded by the
invariants above instead. Both models are checked with stuck-state deadlock
detection. The pipeline model always has a clock edge to take, so its
deadlocks show as liveness failures.

5 Results
=========

The results in the following table come from one run of
``model/run_models.sh`` at commit e708f6b, with its default of four threads
and rumur 2025.02.02. The machine has 15 cores, and other jobs held a load
average of 4.3 to 12.7 during the run, so the four threads had free cores for
the search. The liveness pass is rumur's final sweep over the reached states,
which runs on one thread whatever ``MODEL_THREADS`` gives, and its time is the
run time less the search.

======================== ========== ========= =========== ======== ============
Configuration            State bits States    Rules fired Time (s) Liveness (s)
======================== ========== ========= =========== ======== ============
``tlb_messages``         183        5,584,020 18,479,069  114      about 72
``tlb_pipeline``         313        2,977,432 4,037,566   286      about 245
``tlb_pipeline_sharing`` 326        858,513   1,069,798   143      about 126
======================== ========== ========= =========== ======== ============

Every configuration reports ``No error found`` with every kept cover hit, and
the largest resident size of the run was 291 MB. The pipeline counts include
the states between the two input choices of each cycle. ``tlb_pipeline``
ends within 14 s of the 300 s limit, and because its time is almost all in
the single-threaded liveness pass, more threads do not shorten it. It is not
to be enlarged without a cut elsewhere.

6 What the models leave out
===========================

The sizes keep each configuration within the 300 s limit on four threads, and
the models leave out the following.

- The L1 holds one translation per page. Sets, ways, the way choice from the
  recorded valid bits, parity, the reset walk and readback are not modelled, so
  the rule that a fill behind a written fill of its page is not written has no
  visible effect in either model.
- With two pages and two L0 entries a valid entry is never replaced by the
  other page, so the NRU victim is never needed. Pointer clearing is checked on
  the clear of an invalidation, on the rewrite of an entry by its own page, and
  on the reuse of a cleared entry. Replacement of a valid entry is left to the
  testbench (``tests/cases/victim_named_by_filter.scn``).
- Page sizes are fixed, no page is 64 KB, and the pipeline model has one
  context. Context 1 of the message model is only a target for invalidations.
- The L1 part of an invalidation is one operation. The probe and zero writes
  of a page and the walk of a context only delay completion.
- Fill status is ok or not mapped. MMU errors, size 3, permissions and parity
  faults, the register port, counters and both resets in the pipeline model
  are left out.
- The MMU walks when it takes a request, which gives a fill the oldest page
  table it can carry. Software changes the page table before it sends the
  invalidation and not again before completion.
- Each run holds three requests, one page table change and one invalidation,
  and a run of the sharing configuration four requests and neither. In the
  pipeline model the change and the invalidation come in one cycle.
- The sharing configuration starts with the lookups enabled only. Once page Y
  is filled, new requests for Y0 and Y1 hit, so later contention for the
  entry comes from misses on X. Misses on a page that the L1 holds, which the
  start with the lookups disabled gives, meet the sharing rule only in
  ``tlb_pipeline``, at two warps and two entries. That start holds 1,458,659
  of the 2,317,172 states of both starts, and with it the configuration ran
  for 676 s on four threads beside another checker.
- No port has more than two warps, so the two-entry input buffer never holds
  back a request. ``mmu_req_port`` is not checked.
- The message model keeps the rule that the design replaced, in which a
  freed entry wakes every request marked for retry and any miss may take a
  free entry. The sharing rule is checked in the pipeline model alone.
- The pipeline model decides an allocation at P3 from the registers of that
  cycle. The admit register, which is loaded at P2 for each outcome of the
  miss then in P3 (*Kildare-TLB specification*, section 7.1), is not
  modelled.
- The bound of 2 *W* - 1 entries is checked for ports of one and two warps,
  and reached only with one. The bound of 79 miss requests presented ahead of
  a retried request's own is left to the testbench's ``retry_fairness`` test.

7 Findings
==========

7.1 Protocol rules
------------------

The rules below, some from the plan that the *Kildare-TLB design review*
replaced and some from the specification, were each broken in a copy of a
model to see that a property catches it. The counterexample of each run became
a scenario in ``tests/cases`` where its effect reaches the pins, and every
scenario passes on the RTL. The results are given in the following table.

=============================================== ======== ============================== ==================================
Rule broken                                     Model    Caught by                      Scenario
=============================================== ======== ============================== ==================================
Fill matched by page, not its own VPN (S1)      both     retired translation installed  ``model_leftover_large_page_fill``
Only page invalidations mark stale (S2)         both     retired translation installed  ``model_invalidation_vs_miss``
Page invalidation compares 4 KB VPNs (E2)       both     retired translation installed  ``model_invalidation_vs_miss``
Fault status ahead of stale (S4)                both     retired fault returned         ``model_stale_fault_fill``
Replay without ``force_l1`` (S5)                both     liveness                       ``model_enables_off``
L0 cleared without the drain (E1)               both     L0 keeps a retired translation ``model_invalidation_drain``
Fault replays kept past the stale marking       both     retired fault returned         ``model_invalidation_drain``
Waiters read at P0 by the fill                  pipeline waiter in no place             ``model_merge_fill_in_flight``
No reservation (O1)                             pipeline two responses at one edge      ``model_port_races``
Last-page registers not cleared                 pipeline pointer invariant              ``model_l0_entry_reuse``
F register hit not cleared                      pipeline pointer invariant              timing only
Landing update never dropped                    pipeline pointer invariant              timing only
L0 write without the search for its page        pipeline page held twice                --
Presented entry freed by a covering fill        both     request register invariant     ``model_port_races``, timing only
Entry freed as it moves to the request register pipeline request register invariant     ``model_port_races``, timing only
Miss merged only into live entries              message  one entry per address          --
MMU keeps its requests over a core reset (S3)   message  second request for one address --
=============================================== ======== ============================== ==================================

A row marked timing only has no effect at the pins in a short run. Its
scenario, where there is one, reproduces the timing for assertions in the RTL.
The two last rows are checks of the models alone. The first is not a rule of
the design, and the second is the integration rule that
``tests/cases/reset_outstanding_miss.scn`` already covers. Breaking the rule
that holds back a second written fill of one page leaves both models without
an error, and so does converting only the fault replays still in the parked
table in the pipeline model.

The shortest traces show how little is needed. With fills matched by page, a
miss on Y0 is sent, page Y is remapped and invalidated by VPN Y0, and the old
fill of Y0 is held at the fill input through the invalidation. Y1 then misses,
is allocated after completion and sent, and the old fill of Y0 completes the
live Y1 entry and writes the old frame. Without the fault replay conversion
the pipeline model fails on the following trace, shortened to its inputs and
the events that matter.

::

  start    warp 1 on lsu, CTRL 0, page X not mapped
  edge 1   warp 1 requests X
  edge 8   warp 0 requests X and merges into the same entry
  edge 10  the MMU takes the request and reads "not mapped"
  edge 14  X is mapped and a page invalidation of X is sent
  edge 15  the fault fill wakes both warps, the invalidation is taken
  edge 16  clear step, warp 0 enters F
  edge 17  warp 0 answers, mmu_inv_ready
  edge 18  warp 1 answers "not mapped"
           Assertion failed: translation returned after its invalidation completed

Because the RTL's invalidation steps take longer than the model's, the
scenario wakes eight warps on each port.

The scenarios were also run against copies of the RTL with one rule broken at
a time. They failed for fills matched on VPN[35:9], stale marking of page
scope only, 4 KB stale comparison, the fault status ahead of stale, fault
replays kept, no ``force_l1``, no reservation and no last-page register clear.
A kept F register hit gave no wrong response there, because a cleared L0 entry
cannot be reused for another page before the lookup that reads it.

7.2 Sharing rule
----------------

The rules in the following table replace the sharing rule in
``tlb_pipeline_sharing``. The first three are selected with
``MODEL_RETRY_RULE`` (``RULE_WAKE_ALL``, ``RULE_NO_PORT_TURN`` and
``RULE_WAKE_ON_FREE``), and the last was checked in a copy of the model that
keeps the retried bit when a retried request merges. Each run used four
threads, at the commit of section 5, and stopped at the first failure.

===================================== ============================= ======= ===== ========
Rule                                  Invariant that fails          States  Edges Time (s)
===================================== ============================= ======= ===== ========
Every retry mark woken by a freed     2 *W* - 1 entries of others   548,446 27    11
entry, any miss takes a free entry
No turns between the ports            2 *W* - 1 entries of others   336,222 38    8
Turn holder woken only when an entry  Entry free beside a retried   71,183  44    1
is freed                              request
Retried bit kept after a merge        Waiter of no entry            53,316  22    1
===================================== ============================= ======= ===== ========

With every retry mark woken by a freed entry, the miss of ``lsu`` warp 0 on
Y0 is marked for retry behind the entry of ``tex`` warp 1 for X. ``tex``
warps 2 and 1 then take the freed entry in turn, with misses on Y1 and X that
reach P3 before warp 0's replay, so two entries go to others against a bound
of one. Without turns between the ports, ``tex`` warps 1 and 2 take two
entries in a row while ``lsu`` warp 0 is retried. With the wake only at a
freed entry, a turn holder refused at the port turn is never woken again, and
the model stops with the entry free, requests retried and no fill
outstanding. The stall invariant reports it before the liveness pass.

Each counterexample has a scenario at the pins, with the queue padded to 16
held entries, which passes on the RTL and fails on a copy of the RTL changed
to the replaced rule. The scenarios are given in the following table.

========================================= =====================================
Rule                                      Scenario
========================================= =====================================
Every retry mark woken by a freed entry   ``retry_turn_meets_request.scn``
No turns between the ports                ``retry_port_turns.scn``
Turn holder woken only when an entry is   ``retry_turn_wake.scn``
freed
Retried bit kept after a merge            ``retry_merge_clears.scn``
========================================= =====================================

The testbench's ``merge_storm`` and ``retry_fairness`` tests also fail on the
RTL that woke every retried request at a freed entry. The changed copies of
the RTL are not kept.

8 Decisions
===========

The models settle the following points, which the specification relies on.

1. An entry that a fill frees at P3 at the edge where it would move from the
   next-request register into the request register is not presented, and the
   request register stays empty for that cycle. An entry chosen for the
   next-request register in the cycle in which it is freed is not loaded.
   Without this the MMU is sent a request for a freed entry.
2. A fault replay that has not been answered by the stale marking step looks
   up again. It is enough to convert the replays still in the parked table,
   since one that already entered F is answered at the next edge and
   ``mmu_inv_ready`` comes later.
3. The MMU walks a request no earlier than it takes it, and walks a request
   that it takes after raising ``mmu_inv_valid`` on the changed page table.
   Software changes the page table before sending the invalidation. Under
   these rules an entry allocated while the invalidation drains needs no
   stale mark, and marking at the clear step is safe as well.
4. A fill is written at P0 only if its own entry is live, and for such a fill
   the entry stays live until P3, so the L0 write at P3 follows the P0
   decision.
5. The last-page update that lands on a cleared entry may be dropped one cycle
   later, because the warp that made it was answered at that edge and its next
   request reaches F after the drop.
6. A hit and a write each set an NRU bit. If the bits set in one cycle cover
   every entry (two L stages and one write), no clear bit remains, which
   ``L0_ENTRIES`` of 12 to 20 rules out. The models take entry 0 then.
7. A response is correct when its translation was not retired by an
   invalidation completed before the response. A check on the request time
   alone misses the fault replay race, and the testbench's page table history
   applies the stronger rule.
8. A turn holder is woken in every cycle in which an entry is free, not only
   at the edge that frees it, so that a turn holder refused at the port turn
   is woken again without a fill. With the wake only at a freed entry the
   model stops with an entry free, requests retried and no fill outstanding.
