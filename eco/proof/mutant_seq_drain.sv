// ----------------------------------------------------------------------------
// mutant_seq_drain.sv  Equivalence of the ECO level's invalidation sequencer
//                      and its mutant with "!seq_drain" held at 1
// ----------------------------------------------------------------------------
// Formal top of eco/proof/run.sh. Two copies of the patched L1 issue unit
// (tlb_l1_issue) and of the L1 select unit (tlb_l1_select) that feeds its
// invalidation match inputs run side by side: copy A is the patched RTL,
// copy B the mutant, in which
//   idle_clear = write_pending && !seq_drain && !seq_probe
// reads
//   idle_clear = write_pending && 1'b1 && !seq_probe.
// Both copies see the same inputs, which are free at every step of the proof
// except for two rules:
//   - the first two clock cycles are in reset;
//   - the MMU's invalidation request follows valid/ready: once mmu_inv_valid
//     is high in a cycle without mmu_inv_ready, valid, scope, ctx and VPN
//     hold in the next cycle (rule HOLD; MUTANT_PROOF_NO_HOLD drops it).
// Every output of the two issue units must be equal in every cycle.
//
// The rest of the block drives the other inputs, so leaving them free covers
// every value they can take there. The copies start in one state and share
// it until reset ends, as one design that either copy could be; the
// invariants below are proved with the outputs. The proof covers the issue
// and select units' RTL as written, with the clock gates' latch model of the
// testbench.
// ----------------------------------------------------------------------------
module mutant_seq_drain_proof
  import kildare_tlb_pkg::*;
(
  input  logic                        reset_n,
  input  logic                        scan_enable,
  input  logic                        refetch_p1,
  input  logic [1:0]                  lookup_valid,
  input  logic [1:0][VA_W-1:0]        lookup_va,
  input  logic [1:0][CTX_W-1:0]       lookup_ctx,
  input  logic [1:0][WARP_W-1:0]      lookup_warp,
  input  logic [1:0]                  lookup_l1,
  input  logic                        fill_valid,
  input  logic [VPN_W-1:0]            fill_vpn,
  input  logic [CTX_W-1:0]            fill_ctx,
  input  logic [PPN_W-1:0]            fill_ppn,
  input  logic [1:0]                  fill_size,
  input  logic [PERM_W-1:0]           fill_perm,
  input  logic [1:0]                  fill_status,
  input  logic                        fill_write,
  input  logic                        fill_stale,
  input  logic                        fill_owner_found,
  input  logic [MQ_IDX_W-1:0]         fill_owner,
  input  logic [1:0]                  fill_way,
  input  logic                        inject_parity,
  input  logic                        readback_start,
  input  logic [3:0]                  readback_macro,
  input  logic [7:0]                  readback_set,
  input  logic                        inv_valid,
  input  logic [1:0]                  inv_scope,
  input  logic [CTX_W-1:0]            inv_ctx,
  input  logic [VPN_W-1:0]            inv_vpn,
  input  logic [15:0]                 clear_vpn,
  input  logic [WAYS-1:0]             way_hit,
  input  logic [WAYS-1:0]             way_parity_error,
  input  logic [WAYS-1:0]             way_entry_valid,
  input  logic [WAYS-1:0]             way_inv_match,
  input  logic [WAYS-1:0][PPN_W-1:0]  way_ppn,
  input  logic [WAYS-1:0][PERM_W-1:0] way_perm,
  input  logic [MACROS-1:0][63:0]     macro_read
);

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  // clk starts low and toggles at every step of the proof.
  logic clk;
  mutant_proof_clock u_clock (.clk(clk));

  // --------------------------------------------------------------------------
  // The two copies
  // --------------------------------------------------------------------------
`define MUTANT_PROOF_COPY(ISSUE, TAG)                                          \
  l1_op_t                op_p1_``TAG;                                          \
  l1_op_t                op_p2_``TAG;                                          \
  logic                  inv_match_valid_``TAG;                                \
  logic [WAYS-1:0]       inv_match_``TAG;                                      \
  logic [1:0]            lookup_grant_``TAG;                                   \
  logic                  fill_grant_``TAG;                                     \
  logic                  inject_used_``TAG;                                    \
  logic                  inv_ready_``TAG;                                      \
  logic                  l0_inv_valid_``TAG;                                   \
  logic [1:0]            l0_inv_scope_``TAG;                                   \
  logic [CTX_W-1:0]      l0_inv_ctx_``TAG;                                     \
  logic [VPN_W-1:0]      l0_inv_vpn_``TAG;                                     \
  logic                  stale_mark_valid_``TAG;                               \
  logic [1:0]            stale_mark_scope_``TAG;                               \
  logic [CTX_W-1:0]      stale_mark_ctx_``TAG;                                 \
  logic [VPN_W-1:0]      stale_mark_vpn_``TAG;                                 \
  logic [MACROS-1:0]     macro_enable_``TAG;                                   \
  logic [MACROS-1:0]     macro_write_``TAG;                                    \
  logic [7:0]            address_4k_``TAG;                                     \
  logic [6:0]            address_64k_``TAG;                                    \
  logic [6:0]            address_2m_``TAG;                                     \
  logic [33:0]           write_tag_``TAG;                                      \
  logic [31:0]           write_data_``TAG;                                     \
  logic [63:0]           write_64k_``TAG;                                      \
  logic [63:0]           write_2m_``TAG;                                       \
  logic                  walk_done_``TAG;                                      \
  logic                  inv_busy_``TAG;                                       \
  logic                  event_invalidation_``TAG;                             \
  logic                  clear_pending_``TAG;                                  \
  ISSUE u_issue_``TAG (                                                        \
    .clk(clk), .reset_n(reset_n), .scan_enable(scan_enable),                   \
    .lookup_valid(lookup_valid), .lookup_va(lookup_va),                        \
    .lookup_ctx(lookup_ctx), .lookup_warp(lookup_warp),                        \
    .lookup_l1(lookup_l1), .lookup_grant(lookup_grant_``TAG),                  \
    .fill_valid(fill_valid), .fill_vpn(fill_vpn), .fill_ctx(fill_ctx),         \
    .fill_ppn(fill_ppn), .fill_size(fill_size), .fill_perm(fill_perm),         \
    .fill_status(fill_status), .fill_write(fill_write),                        \
    .fill_stale(fill_stale), .fill_owner_found(fill_owner_found),              \
    .fill_owner(fill_owner), .fill_way(fill_way),                              \
    .fill_grant(fill_grant_``TAG), .inject_parity(inject_parity),              \
    .inject_used(inject_used_``TAG), .readback_start(readback_start),          \
    .readback_macro(readback_macro), .readback_set(readback_set),              \
    .inv_valid(inv_valid), .inv_scope(inv_scope), .inv_ctx(inv_ctx),          \
    .inv_vpn(inv_vpn), .inv_ready(inv_ready_``TAG),                            \
    .inv_match_valid(inv_match_valid_``TAG), .inv_match(inv_match_``TAG),      \
    .clear_vpn(clear_vpn), .clear_pending(clear_pending_``TAG),                \
    .l0_inv_valid(l0_inv_valid_``TAG), .l0_inv_scope(l0_inv_scope_``TAG),      \
    .l0_inv_ctx(l0_inv_ctx_``TAG), .l0_inv_vpn(l0_inv_vpn_``TAG),              \
    .stale_mark_valid(stale_mark_valid_``TAG),                                 \
    .stale_mark_scope(stale_mark_scope_``TAG),                                 \
    .stale_mark_ctx(stale_mark_ctx_``TAG),                                     \
    .stale_mark_vpn(stale_mark_vpn_``TAG),                                     \
    .macro_enable(macro_enable_``TAG), .macro_write(macro_write_``TAG),        \
    .address_4k(address_4k_``TAG), .address_64k(address_64k_``TAG),           \
    .address_2m(address_2m_``TAG), .write_tag(write_tag_``TAG),               \
    .write_data(write_data_``TAG), .write_64k(write_64k_``TAG),               \
    .write_2m(write_2m_``TAG), .op_p1(op_p1_``TAG),                            \
    .walk_done(walk_done_``TAG), .inv_busy(inv_busy_``TAG),                   \
    .event_invalidation(event_invalidation_``TAG));                           \
  tlb_l1_select u_select_``TAG (                                               \
    .clk(clk), .reset_n(reset_n), .scan_enable(scan_enable),                   \
    .op_p1(op_p1_``TAG), .refetch_p1(refetch_p1), .way_hit(way_hit),           \
    .way_parity_error(way_parity_error), .way_entry_valid(way_entry_valid),    \
    .way_inv_match(way_inv_match), .way_ppn(way_ppn), .way_perm(way_perm),     \
    .macro_read(macro_read), .op_p2(op_p2_``TAG),                              \
    .rsp_valid(), .rsp_pa(), .rsp_fault(), .rsp_warp(), .p2_hit(),             \
    .p2_parity(), .p2_size(), .p2_ppn(), .p2_perm(), .p2_valid_bits(),         \
    .inv_match_valid(inv_match_valid_``TAG), .inv_match(inv_match_``TAG),      \
    .readback_done(), .readback_word(), .event_l1_hit(), .event_parity());

  `MUTANT_PROOF_COPY(tlb_l1_issue, a)
  `MUTANT_PROOF_COPY(tlb_l1_issue_mutant, b)

  // --------------------------------------------------------------------------
  // Clock, reset and input rules
  // --------------------------------------------------------------------------
  logic [1:0] cycles;
  logic [$bits(inv_scope)+CTX_W+VPN_W:0] inv_q;
  logic       hold_due;

  initial cycles   = 2'd0;
  initial hold_due = 1'b0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3)
      cycles <= cycles + 2'd1;
    // mmu_inv_ready is the issue unit's ready gated by the core reset
    hold_due <= inv_valid && !(inv_ready_a && reset_n);
    inv_q    <= {inv_valid, inv_scope, inv_ctx, inv_vpn};
  end

  always_comb begin
    if (cycles < 2'd2)
      assume (!reset_n);
`ifndef MUTANT_PROOF_NO_HOLD
    if (hold_due)
      assume ({inv_valid, inv_scope, inv_ctx, inv_vpn} == inv_q);
`endif
  end

  // Every flop of a copy, in one word. The clock gates' latches are left
  // out: the mutant's request gate may open where the RTL's does not.
  localparam int STATE_W = 110 + CTX_W + VPN_W + WAYS + 2 * $bits(l1_op_t);
  logic [STATE_W-1:0] state_a;
  logic [STATE_W-1:0] state_b;
  assign state_a = {u_issue_a.seq_idle, u_issue_a.seq_drain,
                    u_issue_a.seq_clear_l0, u_issue_a.seq_probe,
                    u_issue_a.seq_sweep, u_issue_a.set_count,
                    u_issue_a.phase, u_issue_a.reads_left,
                    u_issue_a.write_pending, u_issue_a.walk_done,
                    u_issue_a.ready_q, u_issue_a.scope_q, u_issue_a.ctx_q,
                    u_issue_a.vpn_q, u_issue_a.occupied_p2,
                    u_issue_a.occupied_p3, u_issue_a.match_q,
                    u_issue_a.write_set, u_issue_a.prefer_tex,
                    u_issue_a.readback_pending, u_issue_a.readback_macro_q,
                    u_issue_a.readback_set_q, u_issue_a.op_p1,
                    u_select_a.op_p2, u_select_a.lookup_read,
                    u_select_a.readback_word};
  assign state_b = {u_issue_b.seq_idle, u_issue_b.seq_drain,
                    u_issue_b.seq_clear_l0, u_issue_b.seq_probe,
                    u_issue_b.seq_sweep, u_issue_b.set_count,
                    u_issue_b.phase, u_issue_b.reads_left,
                    u_issue_b.write_pending, u_issue_b.walk_done,
                    u_issue_b.ready_q, u_issue_b.scope_q, u_issue_b.ctx_q,
                    u_issue_b.vpn_q, u_issue_b.occupied_p2,
                    u_issue_b.occupied_p3, u_issue_b.match_q,
                    u_issue_b.write_set, u_issue_b.prefer_tex,
                    u_issue_b.readback_pending, u_issue_b.readback_macro_q,
                    u_issue_b.readback_set_q, u_issue_b.op_p1,
                    u_select_b.op_p2, u_select_b.lookup_read,
                    u_select_b.readback_word};

  // The two copies are one design until reset ends: they start in the same
  // state, and stay in it through the reset cycles, in which the formal
  // model may also give a gated clock a first edge in one copy alone.
  always_comb begin
    if (cycles < 2'd2)
      assume (state_a == state_b);
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  // Asserted and so proved with the rest; k-induction needs them. Every flop
  // of the two copies holds the same value (the clock gates' latches may
  // differ), and copy A's sequencer keeps the following:
  //   O  at most one of its five states is set (none in a parity clear);
  //   W  a parity clear is never due in the L0 clear or the sweep;
  //   R  probe reads are left only in the probe state, and the set counter
  //      and probe phase are at zero outside the probe and the sweep;
  //   P  the select unit's P2 holds an operation exactly when the issue unit
  //      counts P2 occupied, and a lookup is read only from one;
  //   C  a parity clear is due only with its lookup in P3, so the drain
  //      cannot end in its cycle;
  //   Q  in the L0 clear, P2 and P3 are empty and P1 holds no read, and in
  //      the sweep neither P1 nor P2 holds one;
  //   H  while draining, the MMU holds the request that the sequencer took
  //      and sees no ready.
  // A lookup or a probe read in P1 or P2 of copy A: the operations whose
  // matches reach the sequencer.
  logic reads_p1_a;
  logic reads_p2_a;
  assign reads_p1_a = op_p1_a.valid
                      && (op_p1_a.kind == OP_LOOKUP || op_p1_a.kind == OP_INV_READ);
  assign reads_p2_a = u_select_a.lookup_read
                      || (op_p2_a.valid && op_p2_a.kind == OP_INV_READ);

  always_comb begin
    if (cycles >= 2'd2) begin
      assert (state_a == state_b);
      assert ($countones({u_issue_a.seq_idle, u_issue_a.seq_drain, u_issue_a.seq_clear_l0,
                          u_issue_a.seq_probe, u_issue_a.seq_sweep}) <= 1);
      assert (!(u_issue_a.write_pending && (u_issue_a.seq_clear_l0 || u_issue_a.seq_sweep)));
      assert (!u_issue_a.reads_left || u_issue_a.seq_probe);
      assert (u_issue_a.seq_probe || u_issue_a.seq_sweep
              || (u_issue_a.set_count == 9'd0 && !u_issue_a.phase));
      assert (u_select_a.op_p2.valid == u_issue_a.occupied_p2);
      assert (!u_select_a.lookup_read || u_select_a.op_p2.valid);
      assert (!u_issue_a.write_pending || u_issue_a.occupied_p3);
      assert (!u_issue_a.seq_clear_l0
              || (!u_issue_a.occupied_p2 && !u_issue_a.occupied_p3 && !reads_p1_a));
      assert (!u_issue_a.seq_sweep || (!reads_p1_a && !reads_p2_a));
      assert (!u_issue_a.seq_drain
              || (hold_due && !u_issue_a.ready_q
                  && inv_q == {1'b1, u_issue_a.scope_q, u_issue_a.ctx_q, u_issue_a.vpn_q}));
    end
  end

  // --------------------------------------------------------------------------
  // Equivalence
  // --------------------------------------------------------------------------
  always_comb begin
    if (cycles >= 2'd2) begin
      assert (lookup_grant_a       == lookup_grant_b);
      assert (fill_grant_a         == fill_grant_b);
      assert (inject_used_a        == inject_used_b);
      assert (inv_ready_a          == inv_ready_b);
      assert (l0_inv_valid_a       == l0_inv_valid_b);
      assert (l0_inv_scope_a       == l0_inv_scope_b);
      assert (l0_inv_ctx_a         == l0_inv_ctx_b);
      assert (l0_inv_vpn_a         == l0_inv_vpn_b);
      assert (stale_mark_valid_a   == stale_mark_valid_b);
      assert (stale_mark_scope_a   == stale_mark_scope_b);
      assert (stale_mark_ctx_a     == stale_mark_ctx_b);
      assert (stale_mark_vpn_a     == stale_mark_vpn_b);
      assert (macro_enable_a       == macro_enable_b);
      assert (macro_write_a        == macro_write_b);
      assert (address_4k_a         == address_4k_b);
      assert (address_64k_a        == address_64k_b);
      assert (address_2m_a         == address_2m_b);
      assert (write_tag_a          == write_tag_b);
      assert (write_data_a         == write_data_b);
      assert (write_64k_a          == write_64k_b);
      assert (write_2m_a           == write_2m_b);
      assert (op_p1_a              == op_p1_b);
      assert (walk_done_a          == walk_done_b);
      assert (inv_busy_a           == inv_busy_b);
      assert (event_invalidation_a == event_invalidation_b);
      assert (clear_pending_a      == clear_pending_b);
    end
  end

endmodule
