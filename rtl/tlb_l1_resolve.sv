// ----------------------------------------------------------------------------
// tlb_l1_resolve.sv  L1 resolve stage: refill, merge and park
// ----------------------------------------------------------------------------
module tlb_l1_resolve
  import kildare_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_enable,
  input  logic                    l0_enable,
  // Invalidation, readback and lookup-only fields end at P2.
  // verilator lint_off UNUSEDSIGNAL
  input  l1_op_t                  op_p2,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    p2_hit,
  input  logic                    p2_parity,
  input  logic [1:0]              p2_size,
  input  logic [PPN_W-1:0]        p2_ppn,
  input  logic [PERM_W-1:0]       p2_perm,
  input  logic [WAYS-1:0]         p2_valid_bits,
  output logic                    l0_write_valid,
  output logic [CTX_W-1:0]        l0_write_ctx,
  output logic [VPN_W-1:0]        l0_write_vpn,
  output logic [1:0]              l0_write_size,
  output logic [PPN_W-1:0]        l0_write_ppn,
  output logic [PERM_W-1:0]       l0_write_perm,
  output logic [CTX_W-1:0]        l0_next_ctx,
  output logic [VPN_W-1:0]        l0_next_vpn,
  output logic                    mq_miss_valid,
  output logic                    mq_miss_port,
  output logic [WARP_W-1:0]       mq_miss_warp,
  output logic [CTX_W-1:0]        mq_miss_ctx,
  output logic [VPN_W-1:0]        mq_miss_vpn,
  output logic [WAYS-1:0]         mq_miss_valid_bits,
  input  logic                    mq_miss_merged,
  input  logic                    mq_miss_retry,
  output logic                    mq_miss_admit,
  output logic                    mq_fill_valid,
  output logic                    mq_fill_owner_found,
  output logic [MQ_IDX_W-1:0]     mq_fill_owner,
  output logic [CTX_W-1:0]        mq_fill_ctx,
  output logic [VPN_W-1:0]        mq_fill_vpn,
  output logic [1:0]              mq_fill_size,
  output logic [1:0]              mq_fill_status,
  output logic                    mq_fill_stale,
  // A written fill still has a clean own entry at P3. Any fill that could
  // mark it was ahead in P1 to P3 and blocked the write, and stale marks
  // wait for the drain.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    mq_fill_owner_stale,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0][WARPS-1:0]   retried_kept,
  input  logic [1:0]              retried_any,
  input  logic [1:0][WARP_W-1:0]  turn_last,
  output logic [1:0]              retry_valid,
  output logic [1:0]              retry_join,
  output logic [1:0]              turn_taken,
  output logic [WARP_W-1:0]       retry_warp,
  output logic [1:0]              event_miss,
  output logic [1:0]              event_merge
);

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  // Warps above the given one
  function automatic logic [WARPS-1:0] after(input logic [WARP_W-1:0] warp);
    logic [WARPS-1:0] up;
    up = WARPS'(2) << warp;
    for (int step = 1; step < WARPS; step = step * 2)
      up = up | (up << step);
    return up;
  endfunction

  // Whether a miss of port may take a free entry
  function automatic logic admit(input logic [1:0] holding,
                                 input logic       holder,
                                 input logic       port,
                                 input logic       last_port);
    return !(|holding) || (holder && (!holding[!port] || last_port != port));
  endfunction

  // --------------------------------------------------------------------------
  // P2 decode
  // --------------------------------------------------------------------------
  logic lookup_p2;
  logic fill_p2;

  assign lookup_p2 = op_p2.valid && op_p2.kind == OP_LOOKUP;
  assign fill_p2   = op_p2.valid && op_p2.kind == OP_FILL;

  // --------------------------------------------------------------------------
  // Fill to the miss queue
  // --------------------------------------------------------------------------
  // The miss queue takes a fill one stage early and registers its wake-up,
  // so that the ports take it at the end of P3. It updates its entries at
  // P3 from its own copy.
  assign mq_fill_valid       = fill_p2;
  assign mq_fill_owner_found = op_p2.owner_found;
  assign mq_fill_owner       = op_p2.owner;
  assign mq_fill_ctx         = op_p2.ctx;
  assign mq_fill_vpn         = op_p2.va[VA_W-1:12];
  assign mq_fill_size        = op_p2.size;
  assign mq_fill_status      = op_p2.status;
  assign mq_fill_stale       = op_p2.stale;

  // --------------------------------------------------------------------------
  // P3 register
  // --------------------------------------------------------------------------
  // A fill's translation comes from the operation and a lookup's from the
  // P2 result. The L0 masks both to the page size as it writes them.
  logic              refill_p3;
  logic              fill_write_p3;
  logic              miss_p3;
  logic              stage_clk;
  logic              port_p3;
  logic [WARP_W-1:0] warp_p3;
  logic [CTX_W-1:0]  ctx_p3;
  logic [VPN_W-1:0]  vpn_p3;
  logic [1:0]        size_p3;
  logic [PPN_W-1:0]  ppn_p3;
  logic [PERM_W-1:0] perm_p3;
  logic [WAYS-1:0]   valid_bits_p3;
  logic              admit_p3;
  logic              admit_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_p3     <= 1'b0;
      fill_write_p3 <= 1'b0;
      miss_p3       <= 1'b0;
    end else begin
      refill_p3     <= lookup_p2 && p2_hit;
      fill_write_p3 <= fill_p2 && op_p2.fill_write;
      miss_p3       <= lookup_p2 && !p2_hit && !p2_parity;
    end
  end

  tlb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (lookup_p2 || fill_p2),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    port_p3       <= op_p2.port;
    warp_p3       <= op_p2.warp;
    ctx_p3        <= op_p2.ctx;
    vpn_p3        <= op_p2.va[VA_W-1:12];
    size_p3       <= fill_p2 ? op_p2.size : p2_size;
    ppn_p3        <= fill_p2 ? op_p2.ppn : p2_ppn;
    perm_p3       <= fill_p2 ? op_p2.perm : p2_perm;
    valid_bits_p3 <= p2_valid_bits;
    admit_p3      <= admit_next;
  end

  // --------------------------------------------------------------------------
  // Entry admission, one stage early
  // --------------------------------------------------------------------------
  // A miss may take a free entry while no port holds a retried request, or
  // as its port's turn holder while the other port holds none or took the
  // last entry that went to a retried request. The test is made at P2 from
  // the retried bits that outlast this edge. The miss now in P3 is the only
  // other change, and because its outcome is known only after the page
  // compare, the test is formed for each outcome and selected last. A turn
  // holder that takes an entry has no retried warp between the old rotation
  // point and itself, so the test made from the old point still holds.
  logic [1:0][WARPS-1:0] p3_own;
  logic [1:0]            holding_kept;
  logic [1:0]            holding_marked;
  logic                  turn_port;
  logic                  turn_port_taken;
  logic                  joined;
  logic                  taken;
  logic [WARPS-1:0]      next_warp;
  logic [WARPS-1:0]      next_kept;
  logic [WARPS-1:0]      next_own;
  logic [WARPS-1:0]      next_after;
  logic [WARPS-1:0]      next_below;
  logic [WARPS-1:0]      next_between;
  logic                  next_retried;
  logic                  next_ahead;
  logic                  next_behind_mark;
  logic                  admit_if_marked;
  logic                  admit_if_merged;
  logic                  admit_if_taken;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      p3_own[q]         = (miss_p3 && port_p3 == 1'(q)) ? (WARPS'(1) << warp_p3) : '0;
      holding_kept[q]   = |(retried_kept[q] & ~p3_own[q]);
      holding_marked[q] = holding_kept[q] || (miss_p3 && port_p3 == 1'(q));
    end
  end

  assign turn_port_taken = (miss_p3 && (|retried_any)) ? port_p3 : turn_port;

  assign next_warp    = WARPS'(1) << op_p2.warp;
  assign next_own     = p3_own[op_p2.port];
  assign next_kept    = retried_kept[op_p2.port] & ~next_own;
  assign next_after   = after(turn_last[op_p2.port]);
  assign next_below   = ~after(op_p2.warp) & ~next_warp;
  assign next_between = (|(next_after & next_warp)) ? (next_after & next_below) : (next_after | next_below);

  assign next_retried     = |(next_kept & next_warp);
  assign next_ahead       = |(next_kept & next_between);
  assign next_behind_mark = |(next_own & next_between);

  assign admit_if_marked = admit(holding_marked, next_retried && !next_ahead && !next_behind_mark, op_p2.port,
                                 turn_port);
  assign admit_if_merged = admit(holding_kept, next_retried && !next_ahead, op_p2.port, turn_port);
  assign admit_if_taken  = admit(holding_kept, next_retried && !next_ahead, op_p2.port, turn_port_taken);

  assign admit_next = mq_miss_retry  ? admit_if_marked
                    : mq_miss_merged ? admit_if_merged
                                     : admit_if_taken;

  assign joined = mq_miss_valid && !mq_miss_retry;
  assign taken  = joined && !mq_miss_merged && (|retried_any);

  always_ff @(posedge clk) begin
    if (!reset_n)
      turn_port <= 1'b0;
    else if (taken)
      turn_port <= port_p3;
  end

  // --------------------------------------------------------------------------
  // L0 refill or fill write
  // --------------------------------------------------------------------------
  assign l0_write_valid = l0_enable && (refill_p3 || fill_write_p3);
  assign l0_write_ctx   = ctx_p3;
  assign l0_write_vpn   = vpn_p3;
  assign l0_write_size  = size_p3;
  assign l0_write_ppn   = ppn_p3;
  assign l0_write_perm  = perm_p3;

  // The operation entering P3, for the L0's early page compare
  assign l0_next_ctx    = op_p2.ctx;
  assign l0_next_vpn    = op_p2.va[VA_W-1:12];

  // --------------------------------------------------------------------------
  // Miss: merge, allocate or retry mark
  // --------------------------------------------------------------------------
  assign mq_miss_valid      = miss_p3;
  assign mq_miss_port       = port_p3;
  assign mq_miss_warp       = warp_p3;
  assign mq_miss_ctx        = ctx_p3;
  assign mq_miss_vpn        = vpn_p3;
  assign mq_miss_valid_bits = valid_bits_p3;

  assign retry_valid[0] = mq_miss_retry && !port_p3;
  assign retry_valid[1] = mq_miss_retry && port_p3;
  assign retry_join[0]  = joined && !port_p3;
  assign retry_join[1]  = joined && port_p3;
  assign turn_taken[0]  = taken && !port_p3;
  assign turn_taken[1]  = taken && port_p3;
  assign retry_warp     = warp_p3;

  assign mq_miss_admit  = admit_p3;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // Registered, so that the counters see no path through the merge compare.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_miss  <= '0;
      event_merge <= '0;
    end else begin
      event_miss[0]  <= miss_p3 && !port_p3;
      event_miss[1]  <= miss_p3 && port_p3;
      event_merge[0] <= mq_miss_merged && !port_p3;
      event_merge[1] <= mq_miss_merged && port_p3;
    end
  end

endmodule
