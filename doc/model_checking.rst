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
write, and only the holds and bypasses of the *Kildare-TLB specification*.

Both models are sized where requests first collide: two warps, two miss queue
entries and two pages, of which page Y is a 2 MB page that holds the two
requested VPNs Y0 and Y1, and page X is a 4 KB page. Translations are
represented by a version number per page. A page table change creates the next
version, which is either a new mapping or "not mapped", and the invalidation
that follows it retires every older version of the pages it covers when it
completes.

``make model`` runs ``model/run_models.sh``. It generates each checker with
rumur (Debian package ``rumur``, version 2025.02.02) for 4 threads, compiles it
with ``cc -O2 -mcx16``, runs it for at most 300 s in
``/var/cache/kildare_tlb/model`` and fails when a model reports an error, a
deadlock, a cover that was never reached or no result in time. It installs
nothing and fails when rumur is missing.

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
                       input buffer, in rotating warp order. The L stage holds an L0 hit or a fault replay when an L1 result of
                       its port is in P2, and holds a miss only when the miss buffer stays full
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
====================== ==================================================================================

Warp 0 is on ``lsu``, and warp 1 is on ``lsu`` or ``tex`` as the start state
chooses, so that both the collisions within one port and those between ports
are explored. The start state also sets ``CTRL`` to 0xF or to 0. Page X starts
not mapped and page Y mapped. In each cycle an idle warp may send a request
for X, Y0 or Y1 (one for each port), the MMU may take the presented request,
send the fill of one
outstanding request, and once flip the mapping of a page and send the
invalidation that follows (page X, page Y by VPN Y1, or context scope). The
budgets are three requests and one invalidation.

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
Liveness    From every state a state in which every request is     liveness     liveness
            answered is reachable
=========== ====================================================== ============ ===========

Each model also holds covers for the races it must reach, and a cover that is
never hit fails the run. Among them are a merge while the entry's fill is in
flight, a merge into a stale entry, a stale entry taking its own fault fill, an
entry kept stale because it is presented, an entry freed as it would move to
the request register, a retry mark woken, a fault replay turned into a plain
replay, a fill held back by a written fill of its page, both ports hitting the
L0 in one cycle, an L0 hit and a fault replay held by a reservation, a miss
leaving L at a reserved edge, and every kind of pointer clear.

The liveness property is rumur's: from every reached state some path reaches
a state with every request answered. It finds a request that can never be
answered, such as the endless replay of section 7, but not a starvation that
some other schedule escapes. The message model is checked with stuck-state
deadlock detection. The pipeline model always has a clock edge to take, so its
deadlocks show as liveness failures.

5 Results
=========

The runs measured on the development machine are given in the following
table. The message model's times are the range over several runs with 4
threads. The pipeline model was last run once with 2 threads, beside a layout
run, after the rotating replay order was added.

================ ========== ========= =========== ============ ============
Model            State bits States    Rules fired Time         Memory
================ ========== ========= =========== ============ ============
``tlb_messages`` 183        5,584,020 18,479,069  130 to 150 s about 290 MB
``tlb_pipeline`` 292        2,966,566 4,024,700   160 s        not measured
================ ========== ========= =========== ============ ============

Both report ``No error found`` with every cover hit. The pipeline count
includes the states between the two input choices of each cycle. The liveness
pass takes most of each time.

6 What the models leave out
===========================

The models were cut to stay within 300 s, and they leave out the following.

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
- Each run holds three requests, one page table change and one invalidation.
  In the pipeline model the change and the invalidation come in one cycle.
- With two warps the input buffer never fills, so ``ready`` stays high.
  ``mmu_req_port`` is not checked.

7 Findings
==========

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
