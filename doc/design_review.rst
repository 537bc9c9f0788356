=========================
Kildare-TLB design review
=========================

Before design work the architecture plan was reviewed by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, and each finding below is one that they could show
with a failing case. A second review, again from the plan and the
requirements alone, gave the six cases S1 to S6. The plan was then fixed, and
the fixes are in the *Kildare-TLB specification* and the *Kildare-TLB
interface*.

The results are given in the following table. Bench runs are named by their
``+test`` argument, and the Murphi models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Both ports miss the L0. An L1 result and a later L0 hit of the same
       port reach its response register at the same edge, and one warp is
       never answered. A replay entering in a grant cycle collides the same
       way.
     - High
     - Each grant marks the edge at which its result is due, and the L stage
       holds an L0 hit or fault replay for one cycle at a marked edge.
     - ``+test=random``, ``+test=backpressure``, ``model/tlb_pipeline.m``
   * - O2
     - Every miss held in L dropped ``ready`` and drained the port, so an
       all-miss stream probed the L1 at 0.5 per cycle on one port and 0.75 on
       both.
     - High
     - A two-entry miss buffer per port behind L, and ``ready`` low only when
       the input buffer cannot move.
     - ``+test=workload``
   * - O3
     - With A, F, L and a separate response register, an L0 hit took 4
       cycles against a limit of 3, and an L1 hit took exactly the limit of 7
       with no cycle to spare.
     - High
     - The L stage writes the pin register directly, and P2 writes the port's
       response register, giving 3 and 6. The L0 refill and merge move to P3.
     - ``+test=workload``
   * - O4
     - The arbiter admitted a lookup only while free miss queue entries
       exceeded lookups in flight. With 16 misses outstanding, an L1 hit sat
       in L for a whole page walk and stopped its port.
     - Medium
     - No admission reserve. A miss that finds the queue full is parked with
       a retry mark and woken when an entry is freed.
     - ``+test=merge_storm``
   * - E1
     - A lookup granted before an invalidation refilled the L0 at P3 after
       the invalidation had cleared it, and lookups admitted meanwhile
       refilled it again.
     - High
     - An invalidation stops lookups and fills entering the L1, drains it,
       clears the L0 and every pointer to the cleared entries, then clears
       the L1, and admits nothing until it is complete.
     - ``+test=inval_race``, ``model/tlb_pipeline.m``
   * - E2
     - A miss on VPN 0x012205 was answered by a 2 MB fill after a page
       invalidation of VPN 0x012200. The queue compared 4 KB VPNs, missed the
       overlap, and installed the old translation.
     - High
     - Page invalidations compare miss queue entries on VPN[35:9], the bits
       of the largest page.
     - ``+test=large_pages``, ``+test=inval_race``, ``model/tlb_pipeline.m``
   * - E3
     - A register port reset during an access let the old acknowledge answer
       the next write, which was lost. A core reset just after the
       acknowledge cleared the read data before it was sampled.
     - High
     - A new access waits until the old acknowledge is seen low, the core
       abandons an access whose request falls first, and neither read-data
       register has a reset. A write that reached the core may take effect.
     - ``+test=cfg_reset``, ``+test=core_reset``
   * - E4
     - With synchronous reset, registered ``ready`` and ``valid`` stayed high
       for one edge after ``rst_n`` fell, so a request, a fill and a miss
       request were taken and lost.
     - High
     - Every ``ready`` and ``valid`` output is ANDed after its register with
       the asynchronously asserted reset. A fill that matches no entry is
       taken and written nowhere.
     - ``+test=core_reset``, ``+test=cfg_reset``
   * - E5
     - The scan chain that holds the ``cfg_clk`` flops continued into about
       1,400 ``clk`` flops with no lockup latch, and the shift mode left the
       two clocks unrelated, so that hold step was never timed.
     - Medium
     - The ``cfg_clk`` flops head chain 0 and cross to ``clk`` through a
       lockup latch, and ``shift`` times the two clocks as related.
     - Scan shift simulation, hold timing in ``shift``
   * - B1
     - Counting registers gave 4 cycles for an L0 hit and 7 for an L1 hit.
     - High
     - As O3.
     - ``+test=workload``
   * - B2
     - Worked cycle by cycle, the per-miss bubble gave 6 probes in 8 cycles.
     - High
     - As O1 and O2.
     - ``+test=workload``
   * - B3
     - The IR budget took 3% of 0.7 V at TT, while the targets hold at SS.
       With power only on M8 and M9 the rails between straps dominate.
     - Medium
     - The drop is judged at SS against 18.9 mV. M8 and M9 straps at 20 um
       pitch or less cross every macro, and every M9 strap is a supply pin.
     - Sign-off IR check
   * - B4
     - With a registered ``mmu_req_ready``, an entry taken at one edge was
       still presented in the next cycle and taken twice, or the request
       rate halved.
     - Medium
     - ``mmu_req_ready`` is the one input used before a register, as the
       load enable of the request register and the sent bit, with the next
       entry chosen a cycle ahead.
     - ``+test=random`` (MMU back-pressure), sign-off timing
   * - B5
     - The L0 sizing rule compared a synthesized cell count with the placed
       estimate of 48,000, which includes about 7,000 hold, clock and repair
       buffers, so it would always pick 20 entries.
     - Medium
     - The placed count, after scan insertion and repair, is compared with
       48,000.
     - Runs place-4 to place-6, *L0 size and the clear paths* (runs)
   * - S1
     - VPNs 0x200 and 0x201 of one 2 MB page both miss and are sent. The
       first fill frees both entries, the page is remapped and invalidated
       with nothing outstanding, and 0x201 misses again. The second, old fill
       then matches the new entry and installs the old frame.
     - High
     - Every sent entry waits for its own fill, the one that echoes its VPN
       and context, and only that entry decides whether the fill is written.
       Another good fill of the page makes it stale instead of freeing it.
     - ``+test=scenarios``, ``+test=large_pages``, ``model/tlb_messages.m``
   * - S2
     - A context or full invalidation completed while a miss of that context
       was outstanding, without marking it stale, and the old fill was then
       written.
     - High
     - Context invalidations mark stale every entry of their context, and
       full invalidations every entry, as well as the held fill.
     - ``+test=inval_race``, ``+test=scenarios``, ``model/tlb_messages.m``
   * - S3
     - A core reset alone cleared the miss queue while the MMU continued a
       walk. After the reset the same context and page missed again, and the
       old fill matched the new entry.
     - High
     - The MMU must discard this core's outstanding requests and fills when
       ``rst_n`` is asserted, an integration rule with ``rst_n`` wired to the
       MMU. The testbench's MMU does so.
     - ``+test=core_reset``, ``+test=scenarios``
   * - S4
     - A miss made before an invalidation became stale, a later request
       merged into it, and its fill returned "not mapped" for the old
       mapping. Both the fault rule and the stale rule applied.
     - High
     - A stale entry takes priority. Its waiters always look up again, and
       the returned fault is discarded.
     - ``+test=fault_fill``, ``+test=scenarios``, ``model/tlb_messages.m``
   * - S5
     - With both the L0 and the L1 lookup disabled, a replay after a good
       fill missed again and sent another request, without end.
     - High
     - A replay woken by a good fill probes the L1 whatever the L1 enable
       says.
     - ``+test=registers``, ``+test=scenarios``
   * - S6
     - One port alone reached only half an L1 probe per cycle, because a
       held L stage passed no miss to the miss buffer at a marked edge.
     - High
     - At a marked edge only a response waits, and a miss still moves to the
       miss buffer. The two-entry input buffer absorbs the held cycles.
     - ``+test=workload`` (one-port phase)

The late parity change of the *Kildare-TLB specification*, section 15, and the
ECO-level text of the *Kildare-TLB interface* were reviewed in the same way,
from the requirements and those two documents. Each case was worked cycle by
cycle and then run on the patched RTL in a simulation outside the project's
testbench, in which single-bit errors were forced into the macro models, with
the testbench's own checks left on. The twelve testbench runs of the ECO level
were also built with Verilator on the patched sources, and all pass. Timing
figures are from the sign-off timing of run be-4, at SS in ``func``.

The cases worked, their outcome at the ECO level and the runs that cover them
are given in the following table. Runs are those of the ECO level's
testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Outcome
     - Covered by
   * - A parity error in one way while another way hits
     - A miss and a refetch, as section 15.2 states. The page can end up in
       two ways (R3, R4).
     - ``+test=parity``
   * - Errors in several ways of one probe
     - One zero write at the three sets, one count.
     - ``+test=parity``
   * - A page whose miss is outstanding or whose fill is at P0 to P3
     - The lookup merges and is woken by the fill. A fill written into the
       erroneous way one or two cycles after the probe is removed by the
       clear (R5).
     - ``+test=parity``, except the removed fill
   * - A merge with an outstanding miss of the same page
     - Merges at P3 in pipeline order, one miss request.
     - ``+test=parity``
   * - A page, context or full invalidation pending or in flight
     - The drain waits for the clear. A page invalidation took at most 13
       cycles and a context invalidation 523.
     - ``+test=parity``, ``+test=inval_race``
   * - A later probe of the same set already in the pipeline
     - Reads the old word, counts and clears again.
     - ``+test=parity`` (both ports)
   * - ``INJECT`` armed across fills that write nothing, and across a clear
     - Stays armed in both, since only a written fill takes it.
     - Not covered
   * - The error counter
     - One count per lookup that read an error, also counted as a miss.
     - ``+test=parity``
   * - Both ports at once on one erroneous set
     - Two clears, one count on each port, one merge, one miss request.
     - ``+test=parity``
   * - ``l1_enable`` clear
     - No check on a plain lookup. The replay of a good fill checks and
       refetches.
     - ``+test=parity``
   * - A core reset while a clear is due
     - The clear writes zero at the first edge of the reset, and the walk
       follows. ``write_pending`` has a reset.
     - Not covered

The faults found in the late change are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The clear holds traffic through a gate after ``seq_idle``
       (``traffic_open``), which masks every macro write-data bit and gates
       every grant. In run be-4 the path from ``seq_idle`` to the write data
       of the way 0 4 KB data macro has 14.6 ps of setup slack, and a spare
       AND2 alone takes at least 28 ps at SS. The P3 term on each set address
       bit lands on 64 KB address paths with 25.2 ps. The P2 parity OR, which
       gains about twelve loads, already drives a path into the P3 register
       that fails by 15.8 ps. Section 15 names only the capture clock gate
       enable as a path to check.
     - High
     - Section 15 must budget every changed P0 and P2 path against the
       sign-off timing of run be-4. The hold is to be folded into the next
       state of ``seq_idle`` or a register of its own, so that
       ``traffic_open`` stays a register output, and the set address term
       placed where the address paths have slack.

       Done in sections 15.2 and 15.5 of the specification and in the RTL
       patch. ``seq_idle`` is held low in the clear's cycle by its own next
       state, so ``traffic_open`` is the flop again and the write data and
       grants gain no gate. The clear's set term joins the reset walk's term
       (152.1 ps) instead of the probe term behind the scope select, and its
       VPN taps stay off the L0 compare. The ways to clear are passed for every
       lookup that read the L1, with ``lookup_read``, so the parity OR gains no
       load. Section 15.5 budgets every changed path, and the least slack on a
       path that gains a gate is 129.6 ps.
     - Not covered. No sign-off timing of the ECO level has been run.

       The budget comes from path queries on the sign-off database of run be-4.
   * - R2
     - Section 15.5 places the ten P1 OR2 gates on the spares of each way's
       own channel, taking the P1 logic to lie there. In run be-4 the
       ``hit``, ``inv_match`` and ``parity_error`` registers of all ten ways
       lie between x = 153 um and 176 um. Way 0's ``inv_match`` is at
       (162.4, 94.1) um and its channel's spares at x = 19.5 um, 143 um
       away. Only the spare sets at x = 162 um and 196 um are near these
       registers, and they hold four OR2 between them.
     - Medium
     - Section 15.5 must assign the gates from the placed locations, using
       the two eastern sets with NAND2 and NOR2 forms, or new cells within
       the 1% of area. Section 10.1 must say where the P1 registers were
       placed.

       Done in section 15.5, since section 10.1 describes the frozen level. It
       gives the placed area of the P1 to P3 registers in run be-4 (x = 152 to
       183 um), requires every new gate beside the register that it joins, and
       allows new cells there where the two eastern spare sets fall short.
     - Not covered. The ECO has not been placed.
   * - R3
     - A page held in one way while another way of its set has a parity
       error is fetched again and written into a third way. In simulation
       page X hit 4 KB way 0 with an error in way 1, way 1 was cleared, and
       the refetch took way 2, so X was held twice. With ``l1_enable`` clear
       the replay does the same. The interface (section 4.1) states that the
       block never holds two translations for one page. Both copies come
       from the MMU, and a page invalidation clears every matching way, so
       no removed translation is ever answered.
     - Low
     - The interface must state that at the ECO level one page can occupy
       two L1 ways, and that the block answers with either when the mapping
       changed without an invalidation.

       Done in sections 4.1 and 7.10 of the interface, which section 1 lists as
       ECO-level text.
     - ``+test=parity``, which expects the second copy

       With R4 the second copy takes the cleared way.
   * - R4
     - A word with a parity error usually reads as valid, and the probe
       records the valid bits as read, so the refetch does not take the way
       that its clear empties. In the case of R3 way 1 stayed empty. With
       all four ways of the set valid, the fill evicts the round-robin way,
       a good translation, beside the empty one.
     - Low
     - The valid bit recorded for a way read with a parity error is to be 0
       (ten gates on ``p2_valid_bits``), in section 15.2 and the RTL patch.
       The entry's own fill cannot enter P0 before the clear has written.
       The testbench then expects the refetch in the cleared way.

       Done in section 15.2 of the specification, section 7.10 of the interface
       and the RTL patch. The ten AND2 take each way's match register, which
       holds its parity error for a lookup, so the ``parity_error`` flops gain
       no load.
     - ``+test=parity`` checks the way that the fill takes

       On the revised patch that check fails as expected (refetch in the
       cleared way 0, old expectation way 1) until the testbench takes the new
       rule.
   * - R5
     - Two statements of the interface still apply to both levels and fail
       at the ECO level. Section 7.3 says that a probe after a fill's write
       hits, but a fill written one or two cycles after a probe that read an
       error in its way is removed by that clear. In simulation with the L0
       off, the woken requests missed and one more miss request was sent.
       Section 5.5 bounds a readback at 6 cycles apart from the walk, fills
       and invalidation steps, but the clears of up to three lookups in P0
       to P2 go ahead of it.
     - Low
     - Sections 5.5 and 7.3 of the interface must give the ECO-level
       exception, and section 1 must list them, and section 4.1, among the
       ECO-only text.

       Done in sections 1, 5.5 and 7.3 of the interface.
     - Not covered
   * - R6
     - An error that the clear does not remove, such as a stuck bit, is
       never answered while ``l0_enable`` is clear. In simulation with bit 5
       of the 4 KB way 2 tag word at set 0x5A stuck at 1, a request to that
       set was not answered in 3,000 cycles and sent 92 miss requests, with
       ``CTRL`` at 0xC and at 0x8. Each fill wakes the request with
       ``force_l1``, its probe reads the error again, and it misses again.
       With the L0 on, the replay hits the L0 copy of the fill. The frozen
       level answered code 4, and the interface (section 7.11, rule 5)
       states that every request is answered with both levels disabled.
     - Medium
     - Section 15 must state the outcome of an error that a clear does not
       remove. One bounded rule is that a replay woken by a good fill that
       reads a parity error again is answered with code 4, which then marks
       a fault that refetching cannot mend.

       Done in sections 15.2 and 15.4 of the specification, sections 4.3,
       5.6, 7.10 and 7.11 of the interface and the RTL patch. A miss that
       read a parity error marks its request for one refetch, and only the
       replay woken by that refetch's good fill is answered with code 4 when
       it reads a parity error again, so a request waits for at most one
       refetch, with ``l1_enable`` set or clear. P1 reads the mark from the
       port's flop of the lookup's warp and takes it to P2 in an existing
       flop.
     - Injection into a fill and into its refetch (``+test=parity``)

       No test holds a stuck bit.
   * - R7
     - The testbench of the ECO level leaves out the latency bound of the
       interface (section 6.3) from the first stored error to the next core
       reset, because it cannot see the clears. In ``+test=random`` and
       ``+test=inval_race`` errors are armed from early in each run, so the
       bound with clear cycles in *H* is checked by no run. In the simulation above a
       lookup answered in 13 cycles against 12 with one clear, as the
       interface allows.
     - Low
     - The testbench is to limit the exemption to the time in which a
       corrupted word can still be read, for example until a readback shows
       it cleared.

       Section 6.3 of the interface now states that clear cycles occur only
       while a word with a parity error is held and for two cycles after, which
       bounds the exemption. The testbench change remains.
     - Not covered

The sharing rule of free miss queue entries (interface, section 7.8;
specification, sections 3.3 and 7.1), which replaced the rotating replay
order as the bound on a retried request's wait, was reviewed in the same
way, from the requirements, the interface and the specification alone. The
allocation decisions were also run in a small untimed model with 2 to 5
warps a port and 1 to 3 entries, in which the entries that went to others
before a request's own never passed 2N - 1 for N warps a port and no state
was stuck. The faults found are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The bound reads "before 63 entries", but lsu warp 7's request, retried
       just after warp 7 took the last entry, takes the 64th entry to be
       given out while lsu warps 8 to 6 and one tex request before each take
       the 63 before it.
     - Medium
     - Interface 7.8 says "after at most 63 entries" and "at most 79 miss
       requests". The 79 counts 16 entries held at the first mark, one more
       than can still be unpresented, so it is a bound but not a tight one.
     - ``+test=retry_fairness`` counts the miss requests ahead of each
       request from its transfer, at most 79, and fails on the rule it
       replaced (220 at an MMU latency of 47)
   * - Q2
     - A retried request takes entry E after 63 others, E is marked stale by
       a page invalidation, its fill is written nowhere and wakes the
       request, and the replay is marked for retry again behind up to 63
       more. Merging into an entry that is already stale, or at the ECO
       level a fill removed by a parity clear, does the same.
     - Medium
     - Interface 7.8 states the bound within one retried period and names
       the events that start a new one. Keeping a stale entry with waiters
       and sending it again, in place of freeing it, would remove the
       restart, and changes section 7.5.
     - Not covered
   * - Q3
     - A turn holder computed from the parked states alone livelocks: with
       lsu warps 3 and 5 retried and two entries free, 3 is woken and 5
       becomes the holder, then 3 is refused at P3 because 5 is the holder
       and 5 because 3 is marked again. A holder answered by an L0 hit
       would stay holder with no request.
     - Medium
     - A retried bit per port and warp, set by the retry mark and cleared
       when the request joins an entry or is answered (specification 3.3).
       The turn holder is computed from these bits.
     - ``retry_merge_clears`` and ``retry_turn_wake`` scenarios; the
       pipeline model's stall and parked-or-in-flight invariants
   * - Q4
     - Merges and hits wait for the turn. With the queue full, tex holding
       retried requests and lsu warps 1 to 31 missing one new page P, only
       one turn holder at a time replays, so each warp merges into P's
       entry only at its own turn. In a simulation outside the testbench the
       30 merges took 281 cycles after P's entry was allocated.
     - Medium
     - None in this release. Waking every retried warp on each fill and each
       allocation cut that time to 62 cycles, but the replays filled the L1
       probe slots and the answered requests of ``retry_fairness`` at an MMU
       latency of 40 cycles fell from 787 to 529, so it was not taken. Waking
       only the warps of the filled or allocated page would serve, at the
       cost of 64 page compares.
     - Not covered
   * - Q5
     - A probe for a VPN in a 2 MB page that enters one cycle before the good
       fill of another VPN of that page, while a request is retried, is
       marked for retry and is not woken by the fill, so interface 7.3's
       outcome ("is woken by the fill ... and hits") does not hold then.
     - Low
     - As Q4. The request is answered at its turn.
     - Not covered
   * - Q6
     - A freed entry waits for the turn holder's replay, about ten cycles,
       and while a request is retried every new miss probes the L1 twice.
     - Medium
     - None. Interface 7.8 gives the answered requests of ``retry_fairness``
       against the rule replaced. No throughput target of the interface
       covers sustained misses.
     - ``+test=retry_fairness`` prints the figures
   * - Q7
     - Interface 6.1's 9-cycle presentation, 7.10's "a full miss queue" and
       7.12's list of what a core reset clears were written for the rule
       replaced.
     - Low
     - Done in interface 6.1, 7.10 and 7.12.
     - ``+test=core_reset``
   * - Q8
     - A turn holder refused at the port turn while an entry is free is woken
       again about every 7 cycles, each time taking an F slot and an L1
       probe, and at the ECO level reading a stuck parity error again.
     - Low
     - None. Waking it again only when the turn changes would save the
       probes, and the stall bound of the pipeline model would then need
       the turn change in its argument.
     - ``retry_turn_wake`` scenario
