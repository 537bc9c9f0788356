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
