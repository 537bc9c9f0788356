// ----------------------------------------------------------------------------
// tlb_port.sv  Lookup port pipeline with filters and parked table
// ----------------------------------------------------------------------------
module tlb_port
  import kildare_tlb_pkg::*;
#(
  parameter int L0_ENTRIES = 16,
  parameter int L0_IDX_W   = $clog2(L0_ENTRIES)
)
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  open,
  input  logic                  l0_enable,
  input  logic                  filter_enable,
  input  logic                  l1_enable,
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [VA_W-1:0]       req_va,
  input  logic [WARP_W-1:0]     req_warp,
  input  logic [CTX_W-1:0]      req_ctx,
  output logic                  rsp_valid,
  output logic [PA_W-1:0]       rsp_pa,
  output logic [FAULT_W-1:0]    rsp_fault,
  output logic [WARP_W-1:0]     rsp_warp,
  output logic                  search_valid,
  output logic [VPN_W-1:0]      search_vpn,
  output logic [CTX_W-1:0]      search_ctx,
  output logic                  search_filter_hit,
  output logic [L0_IDX_W-1:0]   search_filter_index,
  input  logic                  search_hit,
  input  logic [L0_IDX_W-1:0]   search_index,
  input  logic [PPN_W-1:0]      search_ppn,
  input  logic [1:0]            search_size,
  input  logic [PERM_W-1:0]     search_perm,
  input  logic [L0_ENTRIES-1:0] l0_clear,
  output logic                  miss_valid,
  output logic [VA_W-1:0]       miss_va,
  output logic [CTX_W-1:0]      miss_ctx,
  output logic [WARP_W-1:0]     miss_warp,
  output logic                  miss_lookup_l1,
  input  logic                  miss_grant,
  input  logic                  l1_rsp_valid,
  input  logic [PA_W-1:0]       l1_rsp_pa,
  input  logic [FAULT_W-1:0]    l1_rsp_fault,
  input  logic [WARP_W-1:0]     l1_rsp_warp,
  input  logic                  retry_valid,
  input  logic [WARP_W-1:0]     retry_warp,
  input  logic                  retry_join,
  input  logic                  turn_taken,
  input  logic                  entry_free,
  output logic [WARPS-1:0]      retried_kept,
  output logic                  retried_any,
  output logic [WARP_W-1:0]     turn_last,
  input  logic [WARPS-1:0]      wake_mask,
  input  logic                  wake_force_l1,
  input  logic                  wake_fault_valid,
  input  logic [FAULT_W-1:0]    wake_fault,
  input  logic                  fault_replay_clear,
  output logic                  event_lookup,
  output logic                  event_filter_hit,
  output logic                  event_l0_hit
);

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  // Lowest set bit as a one-hot vector, from a log-depth prefix OR.
  function automatic logic [WARPS-1:0] lowest(input logic [WARPS-1:0] bits);
    logic [WARPS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < WARPS; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  // Bits above the lowest set bit, from a log-depth prefix OR.
  function automatic logic [WARPS-1:0] above(input logic [WARPS-1:0] bits);
    logic [WARPS-1:0] up;
    up = bits << 1;
    for (int step = 1; step < WARPS; step = step * 2)
      up = up | (up << step);
    return up;
  endfunction

  function automatic logic [WARPS-1:0] rotate_pick(input logic [WARPS-1:0] bits,
                                                   input logic [WARPS-1:0] after);
    return (|(bits & after)) ? lowest(bits & after) : lowest(bits);
  endfunction

  function automatic logic [WARP_W-1:0] encode(input logic [WARPS-1:0] onehot);
    logic [WARP_W-1:0] warp;
    warp = '0;
    for (int w = 0; w < WARPS; w++)
      warp = warp | (onehot[w] ? WARP_W'(w) : '0);
    return warp;
  endfunction

  // --------------------------------------------------------------------------
  // Stage signals
  // --------------------------------------------------------------------------
  logic                     ready_q;
  logic                     accept;
  logic                     in_pop;

  logic                     f_valid;
  logic                     f_filter_hit;
  logic [WARP_W-1:0]        f_warp;
  logic [VA_W-1:0]          f_va;
  logic [CTX_W-1:0]         f_ctx;
  logic                     f_force_l1;
  logic [FAULT_W-1:0]       f_fault;
  logic [L0_IDX_W-1:0]      f_filter_index;
  logic                     f_advance;
  logic                     f_take;

  logic                     l_fault;
  logic                     l_answer;
  logic                     l_miss;
  logic                     l_hit_move;
  logic                     l_move;
  logic                     reserved;

  logic [1:0]               miss_slot_valid;
  logic                     miss_space;
  logic                     miss_push;

  // --------------------------------------------------------------------------
  // A: input buffer
  // --------------------------------------------------------------------------
  logic [1:0]               in_valid;
  logic [1:0]               in_valid_next;
  logic                     in_write;
  logic                     in_read;
  logic [1:0][VA_W-1:0]     in_va;
  logic [1:0][WARP_W-1:0]   in_warp;
  logic [1:0][CTX_W-1:0]    in_ctx;

  logic                     head_valid;
  logic [VA_W-1:0]          head_va;
  logic [WARP_W-1:0]        head_warp;
  logic [CTX_W-1:0]         head_ctx;

  assign accept    = req_valid && ready_q;
  assign req_ready = ready_q;

  // Pins load straight into the slot named by the write pointer
  for (genvar s = 0; s < 2; s++) begin : g_input
    logic              slot_clk;
    logic [VA_W-1:0]   va_q;
    logic [WARP_W-1:0] warp_q;
    logic [CTX_W-1:0]  ctx_q;

    tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && in_write == 1'(s)),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      va_q   <= req_va;
      warp_q <= req_warp;
      ctx_q  <= req_ctx;
    end

    assign in_va[s]   = va_q;
    assign in_warp[s] = warp_q;
    assign in_ctx[s]  = ctx_q;
  end

  assign head_valid = in_valid[in_read];
  assign head_va    = in_va[in_read];
  assign head_warp  = in_warp[in_read];
  assign head_ctx   = in_ctx[in_read];

  always_comb begin
    in_valid_next = in_valid;
    if (in_pop)
      in_valid_next[in_read] = 1'b0;
    if (accept)
      in_valid_next[in_write] = 1'b1;
  end

  // Ready stays up while one slot is free after this edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
      in_write <= 1'b0;
      in_read  <= 1'b0;
      ready_q  <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      in_write <= in_write ^ accept;
      in_read  <= in_read ^ in_pop;
      ready_q  <= open && !(&in_valid_next);
    end
  end

  // --------------------------------------------------------------------------
  // Per-warp filters and parked requests
  // --------------------------------------------------------------------------
  logic [WARPS-1:0]                filter_valid;
  logic [WARPS-1:0][VPN_W-1:0]     filter_vpn;
  logic [WARPS-1:0][CTX_W-1:0]     filter_ctx;
  logic [WARPS-1:0][1:0]           filter_size;
  logic [WARPS-1:0][L0_IDX_W-1:0]  filter_index;
  logic [WARPS-1:0]                filter_load;
  logic [WARPS-1:0]                filter_write;
  logic [WARPS-1:0]                landed_drop;

  logic [WARPS-1:0]                woken;
  logic [WARPS-1:0]                retry;
  logic [WARPS-1:0][VA_W-1:0]      park_va;
  logic [WARPS-1:0][CTX_W-1:0]     park_ctx;
  logic [WARPS-1:0]                park_force_l1;
  logic [WARPS-1:0][FAULT_W-1:0]   park_fault;
  logic [WARPS-1:0]                park_load;

  logic [WARPS-1:0]                f_warp_select;
  logic [WARPS-1:0]                retry_set;
  logic [WARPS-1:0]                retry_fire;
  logic [WARPS-1:0]                turn_holder;
  logic [WARPS-1:0]                woken_arrive;
  logic [WARPS-1:0]                replay_take;

  assign f_warp_select = WARPS'(1) << f_warp;
  assign filter_load   = (l_hit_move && !f_filter_hit && filter_enable) ? f_warp_select : '0;
  assign filter_write  = (f_valid && !f_filter_hit && filter_enable) ? f_warp_select : '0;
  assign park_load     = f_valid ? f_warp_select : '0;

  assign retry_set  = retry_valid ? (WARPS'(1) << retry_warp) : '0;
  assign retry_fire = entry_free ? (retry & turn_holder) : '0;

  assign woken_arrive = wake_mask | retry_fire;

  // The filter and the parked request of a warp load at different times, so
  // each has its own gate and loads without a hold mux. Both gates open
  // whenever the warp's request is in L, from the F register alone, because
  // a gate's enable meets a clock that arrives well before the flops' clock.
  // The parked entry then takes the same request again, which is harmless
  // under the rule of one request in flight per warp, and a filter written
  // by a request that does not hit is left invalid. The filter keeps
  // the whole VPN and is masked by its page size at the compare, which
  // keeps the late L0 size off its data inputs.
  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic                filter_clk;
    logic                park_clk;
    logic [VPN_W-1:0]    filter_vpn_q;
    logic [CTX_W-1:0]    filter_ctx_q;
    logic [1:0]          filter_size_q;
    logic [L0_IDX_W-1:0] filter_index_q;
    logic [VA_W-1:0]     park_va_q;
    logic [CTX_W-1:0]    park_ctx_q;

    tlb_clock_gate u_filter_gate (
      .clk         (clk),
      .enable      (filter_write[w]),
      .scan_enable (scan_enable),
      .gated_clk   (filter_clk)
    );

    tlb_clock_gate u_park_gate (
      .clk         (clk),
      .enable      (park_load[w]),
      .scan_enable (scan_enable),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge filter_clk) begin
      filter_vpn_q   <= f_va[VA_W-1:12];
      filter_ctx_q   <= f_ctx;
      filter_size_q  <= search_size;
      filter_index_q <= search_index;
    end

    always_ff @(posedge park_clk) begin
      park_va_q  <= f_va;
      park_ctx_q <= f_ctx;
    end

    assign filter_vpn[w]   = filter_vpn_q;
    assign filter_ctx[w]   = filter_ctx_q;
    assign filter_size[w]  = filter_size_q;
    assign filter_index[w] = filter_index_q;
    assign park_va[w]      = park_va_q;
    assign park_ctx[w]     = park_ctx_q;
  end

  // Wake kind, read only while the warp is woken
  // An invalidation turns every fault still waiting to be replayed into a
  // plain replay, so that no fault read before it is answered after it.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      if (wake_mask[w]) begin
        park_force_l1[w] <= wake_force_l1;
        park_fault[w]    <= wake_fault_valid ? wake_fault : FAULT_NONE;
      end else if (retry_fire[w]) begin
        park_force_l1[w] <= 1'b0;
        park_fault[w]    <= FAULT_NONE;
      end else if (fault_replay_clear) begin
        park_fault[w]    <= FAULT_NONE;
      end
    end
  end

  // Landing pointer check
  // A pointer that lands at the edge where the L0 rewrites or clears its
  // entry is dropped one cycle later, which keeps the encoded search index
  // off the clear path. Its warp has just been answered, so it cannot
  // look up again before the drop.
  logic                  landed;
  logic                  landed_clk;
  logic [WARP_W-1:0]     landed_warp;
  logic [L0_IDX_W-1:0]   landed_index;
  logic [L0_ENTRIES-1:0] landed_clear;

  tlb_clock_gate u_landed_gate (
    .clk         (clk),
    .enable      (|filter_write),
    .scan_enable (scan_enable),
    .gated_clk   (landed_clk)
  );

  always_ff @(posedge landed_clk) begin
    landed_warp  <= f_warp;
    landed_index <= search_index;
    landed_clear <= l0_clear;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      landed <= 1'b0;
    else
      landed <= |filter_load;
  end

  assign landed_drop = (landed && landed_clear[landed_index]) ? (WARPS'(1) << landed_warp) : '0;

  // Valid, woken and retry bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_valid <= '0;
      woken        <= '0;
      retry        <= '0;
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        if (filter_write[w])
          filter_valid[w] <= filter_load[w];
        else if (l0_clear[filter_index[w]] || landed_drop[w])
          filter_valid[w] <= 1'b0;
      end
      woken <= (woken & ~replay_take) | woken_arrive;
      retry <= (retry & ~retry_fire) | retry_set;
    end
  end

  // --------------------------------------------------------------------------
  // Retried requests and the turn
  // --------------------------------------------------------------------------
  // A warp stays retried from its first retry mark until its request joins
  // an entry at P3 or is answered. The answer is taken from the response
  // register, a cycle after the response is formed, which keeps the L0
  // search off these flops. The turn holder is the first retried warp above
  // turn_last, the warp whose retried request last took an entry, and it is
  // the only retried warp that is woken, whenever an entry is free.
  logic [WARPS-1:0] retried;
  logic [WARPS-1:0] answered;
  logic [WARPS-1:0] join_clear;
  logic [WARPS-1:0] after_turn;

  assign answered     = rsp_valid ? (WARPS'(1) << rsp_warp) : '0;
  assign join_clear   = retry_join ? (WARPS'(1) << retry_warp) : '0;
  assign retried_kept = retried & ~answered;
  assign retried_any  = |retried;

  assign after_turn  = above(WARPS'(1) << turn_last);
  assign turn_holder = rotate_pick(retried, after_turn);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retried   <= '0;
      turn_last <= WARP_W'(WARPS - 1);
    end else begin
      retried <= (retried_kept & ~join_clear) | retry_set;
      if (turn_taken)
        turn_last <= retry_warp;
    end
  end

  // --------------------------------------------------------------------------
  // F: source select and filter compare
  // --------------------------------------------------------------------------
  // A woken warp goes ahead of the input buffer, in rotating warp order.
  logic                    replay_pending;
  logic [WARPS-1:0]        replay_pick;
  logic [WARPS-1:0]        source_select;
  logic                    source_valid;
  logic [WARP_W-1:0]       source_warp;
  logic [VA_W-1:0]         source_va;
  logic [CTX_W-1:0]        source_ctx;
  logic                    source_force_l1;
  logic [FAULT_W-1:0]      source_fault;
  logic [VA_W-1:0]         pick_va;
  logic [CTX_W-1:0]        pick_ctx;
  logic                    pick_force_l1;
  logic [FAULT_W-1:0]      pick_fault;

  logic                    read_valid;
  logic [VPN_W-1:0]        read_vpn;
  logic [CTX_W-1:0]        read_ctx;
  logic [1:0]              read_size;
  logic [L0_IDX_W-1:0]     read_index;
  logic                    source_filter_hit;
  logic                    f_filter_hit_next;

  assign source_valid   = replay_pending || head_valid;
  assign source_select  = replay_pending ? replay_pick : (WARPS'(1) << head_warp);

  assign f_advance   = !f_valid || l_move;
  assign f_take      = f_advance && source_valid;
  assign in_pop      = f_advance && !replay_pending && head_valid;
  assign replay_take = f_advance ? replay_pick : '0;

  // The pick is registered, made a cycle ahead for both outcomes of this
  // cycle, so that the priority encoder stays off the F compare path.
  // Woken warps replay in rotating order: the first woken warp above the one
  // last taken, else the lowest woken warp. after_pick marks the warps above
  // the pick (those above the last warp taken while none is pending), and
  // after_taken those above the last warp taken. A warp woken for its turn
  // joins the pick a cycle later, from the woken register, which keeps the
  // turn holder's own pick off this path.
  logic [WARPS-1:0] pick_if_held;
  logic [WARPS-1:0] pick_if_taken;
  logic [WARPS-1:0] after_taken;
  logic [WARPS-1:0] after_pick;
  logic [WARPS-1:0] woken_if_held;
  logic [WARPS-1:0] woken_if_taken;

  assign after_pick     = replay_pending ? above(replay_pick) : after_taken;
  assign woken_if_held  = woken | wake_mask;
  assign woken_if_taken = (woken & ~replay_pick) | wake_mask;
  assign pick_if_held   = rotate_pick(woken_if_held, after_taken);
  assign pick_if_taken  = rotate_pick(woken_if_taken, after_pick);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_pick    <= '0;
      replay_pending <= 1'b0;
      after_taken    <= '0;
    end else if (f_advance) begin
      replay_pick    <= pick_if_taken;
      replay_pending <= |pick_if_taken;
      if (replay_pending)
        after_taken <= after_pick;
    end else begin
      replay_pick    <= pick_if_held;
      replay_pending <= |pick_if_held;
    end
  end

  // Parked request and filter of the chosen warp
  always_comb begin
    pick_va       = '0;
    pick_ctx      = '0;
    pick_force_l1 = 1'b0;
    pick_fault    = '0;
    read_valid    = 1'b0;
    read_vpn      = '0;
    read_ctx      = '0;
    read_size     = '0;
    read_index    = '0;
    for (int w = 0; w < WARPS; w++) begin
      pick_va       = pick_va       | (replay_pick[w] ? park_va[w]       : '0);
      pick_ctx      = pick_ctx      | (replay_pick[w] ? park_ctx[w]      : '0);
      pick_force_l1 = pick_force_l1 | (replay_pick[w] && park_force_l1[w]);
      pick_fault    = pick_fault    | (replay_pick[w] ? park_fault[w]    : '0);
      read_valid    = read_valid    | (source_select[w] && filter_valid[w]);
      read_vpn      = read_vpn      | (source_select[w] ? filter_vpn[w]   : '0);
      read_ctx      = read_ctx      | (source_select[w] ? filter_ctx[w]   : '0);
      read_size     = read_size     | (source_select[w] ? filter_size[w]  : '0);
      read_index    = read_index    | (source_select[w] ? filter_index[w] : '0);
    end
  end

  assign source_warp     = replay_pending ? encode(replay_pick) : head_warp;
  assign source_va       = replay_pending ? pick_va : head_va;
  assign source_ctx      = replay_pending ? pick_ctx : head_ctx;
  assign source_force_l1 = replay_pending && pick_force_l1;
  assign source_fault    = replay_pending ? pick_fault : FAULT_NONE;

  assign source_filter_hit = filter_enable
                          && l0_enable
                          && read_valid
                          && read_ctx == source_ctx
                          && ((source_va[VA_W-1:12] ^ read_vpn) & page_mask(read_size)) == '0;

  // An L0 write or clear at this edge drops the pointer, entering or held
  assign f_filter_hit_next = f_take ? (source_filter_hit && !l0_clear[read_index])
                                    : (f_filter_hit && !l0_clear[f_filter_index]);

  // F register
  logic f_clk;

  tlb_clock_gate u_f_gate (
    .clk         (clk),
    .enable      (f_take),
    .scan_enable (scan_enable),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_warp         <= source_warp;
    f_va           <= source_va;
    f_ctx          <= source_ctx;
    f_force_l1     <= source_force_l1;
    f_fault        <= source_fault;
    f_filter_index <= read_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f_valid      <= 1'b0;
      f_filter_hit <= 1'b0;
    end else begin
      f_filter_hit <= f_filter_hit_next;
      if (f_advance)
        f_valid <= source_valid;
    end
  end

  // --------------------------------------------------------------------------
  // L: L0 search, answer or miss
  // --------------------------------------------------------------------------
  assign l_fault = f_fault != FAULT_NONE;

  assign search_valid        = f_valid && !l_fault && l0_enable;
  assign search_vpn          = f_va[VA_W-1:12];
  assign search_ctx          = f_ctx;
  assign search_filter_hit   = f_filter_hit;
  assign search_filter_index = f_filter_index;

  // At a reserved edge only an answer waits. A miss still leaves for the
  // miss buffer, so that one port alone keeps one L1 probe per cycle. The
  // L0 hit arrives last and is the final select of every move term.
  assign miss_space = !miss_slot_valid[1] || miss_grant;
  assign l_answer   = f_valid && (l_fault || search_hit);
  assign l_miss     = f_valid && !l_fault && !search_hit;
  assign l_hit_move = search_hit && !reserved;
  assign l_move     = f_valid && ((l_fault || search_hit) ? !reserved : miss_space);
  assign miss_push  = l_miss && miss_space;

  // Reservation of the L1 answer edge, three edges after the grant
  logic [1:0] reserve_q;

  assign reserved = reserve_q[1];

  always_ff @(posedge clk) begin
    if (!reset_n)
      reserve_q <= '0;
    else
      reserve_q <= {reserve_q[0], miss_grant};
  end

  l1_answer_reserved : assert property (@(posedge clk) disable iff (!reset_n) !l1_rsp_valid || reserved);

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------
  logic                rsp_write;
  logic                rsp_clk;
  logic [PA_W-1:0]     l_pa;
  logic [FAULT_W-1:0]  l_code;

  assign rsp_write = l1_rsp_valid || (l_answer && !reserved);
  assign l_pa      = l_fault ? '0 : {search_ppn, f_va[11:0]};
  assign l_code    = l_fault ? f_fault : perm_fault(search_perm);

  tlb_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_write),
    .scan_enable (scan_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_pa    <= l1_rsp_valid ? l1_rsp_pa : l_pa;
    rsp_fault <= l1_rsp_valid ? l1_rsp_fault : l_code;
    rsp_warp  <= l1_rsp_valid ? l1_rsp_warp : f_warp;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= rsp_write;
  end

  // --------------------------------------------------------------------------
  // Miss buffer
  // --------------------------------------------------------------------------
  // Slot 0 is the head that the L1 issue stage sees, and slot 1 moves up on
  // a grant.
  logic [1:0]              miss_slot_load;
  logic [1:0][VA_W-1:0]    miss_slot_va;
  logic [1:0][CTX_W-1:0]   miss_slot_ctx;
  logic [1:0][WARP_W-1:0]  miss_slot_warp;
  logic [1:0]              miss_slot_l1;
  logic                    miss_shift;

  assign miss_shift = miss_grant && miss_slot_valid[1];

  assign miss_slot_load[0] = miss_shift || (miss_push && (!miss_slot_valid[0] || miss_grant));
  assign miss_slot_load[1] = miss_push && (miss_slot_valid[1] || (miss_slot_valid[0] && !miss_grant));

  // The slots load with an enable rather than a clock gate: their loads
  // follow the L0 search and the grant, which come too late for a gate.
  always_ff @(posedge clk) begin
    if (miss_slot_load[0]) begin
      miss_slot_va[0]   <= miss_shift ? miss_slot_va[1]   : f_va;
      miss_slot_ctx[0]  <= miss_shift ? miss_slot_ctx[1]  : f_ctx;
      miss_slot_warp[0] <= miss_shift ? miss_slot_warp[1] : f_warp;
      miss_slot_l1[0]   <= miss_shift ? miss_slot_l1[1]   : (l1_enable || f_force_l1);
    end
    if (miss_slot_load[1]) begin
      miss_slot_va[1]   <= f_va;
      miss_slot_ctx[1]  <= f_ctx;
      miss_slot_warp[1] <= f_warp;
      miss_slot_l1[1]   <= l1_enable || f_force_l1;
    end
  end

  logic [1:0] miss_slot_valid_next;

  assign miss_slot_valid_next[0] = miss_slot_valid[1] || miss_push || (miss_slot_valid[0] && !miss_grant);
  assign miss_slot_valid_next[1] = miss_slot_valid[1] ? (!miss_grant || miss_push)
                                                      : (miss_slot_valid[0] && !miss_grant && miss_push);

  always_ff @(posedge clk) begin
    if (!reset_n)
      miss_slot_valid <= '0;
    else
      miss_slot_valid <= miss_slot_valid_next;
  end

  assign miss_valid     = miss_slot_valid[0];
  assign miss_va        = miss_slot_va[0];
  assign miss_ctx       = miss_slot_ctx[0];
  assign miss_warp      = miss_slot_warp[0];
  assign miss_lookup_l1 = miss_slot_l1[0];

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // Registered, so that the counters see no path from the pins or the L0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_lookup     <= 1'b0;
      event_filter_hit <= 1'b0;
      event_l0_hit     <= 1'b0;
    end else begin
      event_lookup     <= accept;
      event_filter_hit <= l_hit_move && f_filter_hit;
      event_l0_hit     <= l_hit_move;
    end
  end

endmodule
