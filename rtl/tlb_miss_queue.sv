// ----------------------------------------------------------------------------
// tlb_miss_queue.sv  Merging miss queue and MMU request port
// ----------------------------------------------------------------------------
module tlb_miss_queue
  import kildare_tlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  miss_valid,
  input  logic                  miss_port,
  input  logic [WARP_W-1:0]     miss_warp,
  input  logic [CTX_W-1:0]      miss_ctx,
  input  logic [VPN_W-1:0]      miss_vpn,
  input  logic [WAYS-1:0]       miss_valid_bits,
  input  logic                  miss_admit,
  output logic                  miss_merged,
  output logic                  miss_retry,
  output logic                  entry_free,
  input  logic                  fill_valid,
  input  logic                  fill_owner_found,
  input  logic [MQ_IDX_W-1:0]   fill_owner,
  input  logic [CTX_W-1:0]      fill_ctx,
  input  logic [VPN_W-1:0]      fill_vpn,
  input  logic [1:0]            fill_size,
  input  logic [1:0]            fill_status,
  // Every stale mark that the fill saw at P0 is still on its own entry.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  fill_stale,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  fill_owner_stale,
  input  logic [CTX_W-1:0]      query_ctx,
  input  logic [VPN_W-1:0]      query_vpn,
  output logic                  query_found,
  output logic [MQ_IDX_W-1:0]   query_index,
  output logic                  query_stale,
  output logic [WAYS-1:0]       query_valid_bits,
  input  logic                  stale_mark_valid,
  input  logic [1:0]            stale_mark_scope,
  input  logic [CTX_W-1:0]      stale_mark_ctx,
  input  logic [VPN_W-1:0]      stale_mark_vpn,
  output logic [1:0][WARPS-1:0] wake_mask,
  output logic                  wake_force_l1,
  output logic                  wake_fault_valid,
  output logic [FAULT_W-1:0]    wake_fault,
  output logic                  mmu_req_valid,
  input  logic                  mmu_req_ready,
  output logic [VPN_W-1:0]      mmu_req_vpn,
  output logic [CTX_W-1:0]      mmu_req_ctx,
  output logic [1:0]            mmu_req_port,
  output logic [4:0]            occupancy,
  output logic [1:0]            event_fill
);

  localparam int ENTRIES = MQ_DEPTH;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < ENTRIES; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  function automatic logic [MQ_IDX_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [MQ_IDX_W-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++)
      index = index | (onehot[e] ? MQ_IDX_W'(e) : '0);
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // valid, sent and stale are reset flops. The rest of an entry is written
  // when it is allocated and is read only while it is valid. An entry
  // counts as sent from the edge at which it is loaded into the request
  // register.
  logic [ENTRIES-1:0]            valid;
  logic [ENTRIES-1:0]            sent;
  logic [ENTRIES-1:0]            stale;
  logic [ENTRIES-1:0][CTX_W-1:0] entry_ctx;
  logic [ENTRIES-1:0][VPN_W-1:0] entry_vpn;
  logic [ENTRIES-1:0][WAYS-1:0]  entry_recorded;

  logic [ENTRIES-1:0]            allocate;
  logic [ENTRIES-1:0]            merge;
  logic [ENTRIES-1:0]            release_entry;
  logic [ENTRIES-1:0]            covered_late;
  logic [ENTRIES-1:0]            mark;
  logic [ENTRIES-1:0]            load_now;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clk;
    logic [CTX_W-1:0] ctx_q;
    logic [VPN_W-1:0] vpn_q;
    logic [WAYS-1:0]  recorded_q;

    tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ctx_q      <= miss_ctx;
      vpn_q      <= miss_vpn;
      recorded_q <= miss_valid_bits;
    end

    assign entry_ctx[e]      = ctx_q;
    assign entry_vpn[e]      = vpn_q;
    assign entry_recorded[e] = recorded_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      sent  <= '0;
      stale <= '0;
    end else begin
      valid <= (valid & ~release_entry) | allocate;
      sent  <= (sent | load_now) & ~allocate;
      stale <= (stale | mark | covered_late) & ~allocate;
    end
  end

  always_comb begin
    occupancy = '0;
    for (int e = 0; e < ENTRIES; e++)
      occupancy = occupancy + 5'(valid[e]);
  end

  // --------------------------------------------------------------------------
  // Waiters
  // --------------------------------------------------------------------------
  // A warp has at most one request in flight on each port, so the waiter
  // masks of the entries are kept by port and warp, as a waiting bit and an
  // entry index. The index loads on every miss of its warp, full queue or
  // not, which keeps the merge result off its enables.
  logic [1:0][WARPS-1:0]               waiting;
  logic [1:0][WARPS-1:0][MQ_IDX_W-1:0] waiting_entry;
  logic [1:0][WARPS-1:0]               miss_bit;
  logic [1:0][WARPS-1:0]               join_bit;
  logic [MQ_IDX_W-1:0]                 miss_target;

  always_ff @(posedge clk) begin
    if (!reset_n)
      waiting <= '0;
    else
      waiting <= (waiting & ~wake_mask) | join_bit;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port_waiters
    logic                           waiters_clk;
    logic [WARPS-1:0][MQ_IDX_W-1:0] entry_q;

    tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (|miss_bit[p]),
      .scan_enable (scan_enable),
      .gated_clk   (waiters_clk)
    );

    always_ff @(posedge waiters_clk) begin
      for (int w = 0; w < WARPS; w++)
        if (miss_bit[p][w])
          entry_q[w] <= miss_target;
    end

    assign waiting_entry[p] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Age matrix
  // --------------------------------------------------------------------------
  // One flop for each pair of entries, set when the lower-numbered entry
  // was allocated first. Each allocation rewrites every pair that holds the
  // new entry, so pairs with a free entry need no reset.
  logic                            age_clk;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  tlb_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (|allocate),
    .scan_enable (scan_enable),
    .gated_clk   (age_clk)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_pair
      logic first_q;

      always_ff @(posedge age_clk) begin
        if (allocate[j])
          first_q <= 1'b1;
        else if (allocate[i])
          first_q <= 1'b0;
      end

      assign older[i][j] = first_q;
      assign older[j][i] = !first_q;
    end
  end

  // --------------------------------------------------------------------------
  // P3 miss: merge, allocate or retry
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] miss_match;
  logic [ENTRIES-1:0] first_free;
  logic               any_free;
  logic               miss_queued;

  always_comb begin
    miss_bit = '0;
    miss_bit[miss_port][miss_warp] = miss_valid;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      miss_match[e] = valid[e] && entry_ctx[e] == miss_ctx && entry_vpn[e] == miss_vpn;
  end

  // miss_admit comes from a P3 register and meets the page compare only at
  // the last gate of allocate.
  assign first_free  = lowest(~valid);
  assign any_free    = !(&valid);
  assign miss_merged = miss_valid && (|miss_match);
  assign miss_retry  = miss_valid && !(|miss_match) && !(any_free && miss_admit);
  assign miss_queued = miss_valid && ((|miss_match) || (any_free && miss_admit));

  assign merge    = miss_valid ? miss_match : '0;
  assign allocate = (miss_valid && !(|miss_match) && miss_admit) ? first_free : '0;

  assign entry_free = any_free;

  assign miss_target = encode(merge | allocate);
  assign join_bit    = miss_queued ? miss_bit : '0;

  // --------------------------------------------------------------------------
  // Fill at P2: wake-up
  // --------------------------------------------------------------------------
  // A fill's wake-up is decided one stage early and registered, so that the
  // ports take it at the end of P3. The miss now in P3 is the only change
  // that can reach the chosen entries before then, and it joins the wake-up
  // here. Fills enter at most every second cycle and stale marks wait for
  // the drain, so no stale bit changes in between.
  logic [ENTRIES-1:0]    owner_select;
  logic                  owner_known;
  logic                  good;
  logic                  fault;
  logic [ENTRIES-1:0]    in_key;
  logic [ENTRIES-1:0]    covered;
  logic [ENTRIES-1:0]    chosen;
  logic                  miss_in_page;
  logic                  miss_joins;
  logic [1:0][WARPS-1:0] wake_next;

  assign owner_known      = fill_valid && fill_owner_found;
  assign owner_select     = owner_known ? (ENTRIES'(1) << fill_owner) : '0;
  assign fill_owner_stale = stale[fill_owner];
  assign good             = owner_known && !fill_owner_stale && fill_status == STATUS_OK;
  assign fault            = owner_known && !fill_owner_stale && fill_status != STATUS_OK;

  // Page compare, shared with the stale marks, which never meet a fill
  logic             mark_page;
  logic             mark_context;
  logic             key_any_ctx;
  logic [CTX_W-1:0] key_ctx;
  logic [VPN_W-1:0] key_vpn;
  logic [VPN_W-1:0] key_mask;

  assign mark_page    = stale_mark_scope == SCOPE_PAGE;
  assign mark_context = stale_mark_scope == SCOPE_CONTEXT;
  assign key_any_ctx  = stale_mark_valid && !mark_page && !mark_context;
  assign key_ctx      = stale_mark_valid ? stale_mark_ctx : fill_ctx;
  assign key_vpn      = stale_mark_valid ? stale_mark_vpn : fill_vpn;

  always_comb begin
    if (!stale_mark_valid)
      key_mask = page_mask(fill_size);
    else if (mark_page)
      key_mask = page_mask(SIZE_2M);
    else
      key_mask = '0;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      in_key[e] = valid[e]
               && (key_any_ctx || entry_ctx[e] == key_ctx)
               && ((entry_vpn[e] ^ key_vpn) & key_mask) == '0;
  end

  assign covered = good ? (in_key & ~owner_select) : '0;
  assign mark    = stale_mark_valid ? in_key : '0;
  assign chosen  = owner_select | covered;

  // A good fill takes every miss of its page, any other fill only its own
  assign miss_in_page = miss_ctx == fill_ctx
                     && ((miss_vpn ^ fill_vpn) & (good ? page_mask(fill_size) : '1)) == '0;
  assign miss_joins   = owner_known && miss_queued && miss_in_page;

  always_comb begin
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < WARPS; w++)
        wake_next[p][w] = (waiting[p][w] && chosen[waiting_entry[p][w]]) || (miss_joins && miss_bit[p][w]);
  end

  // --------------------------------------------------------------------------
  // Fill stage registers
  // --------------------------------------------------------------------------
  logic               fill_late;
  logic               fill_stage_clk;
  logic [ENTRIES-1:0] own_late;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fill_late <= 1'b0;
    else
      fill_late <= fill_valid;
  end

  tlb_clock_gate u_fill_stage_gate (
    .clk         (clk),
    .enable      (fill_valid || fill_late || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (fill_stage_clk)
  );

  always_ff @(posedge fill_stage_clk) begin
    if (!reset_n) begin
      wake_mask        <= '0;
      wake_force_l1    <= 1'b0;
      wake_fault_valid <= 1'b0;
      wake_fault       <= FAULT_NONE;
      event_fill       <= '0;
      own_late         <= '0;
      covered_late     <= '0;
    end else begin
      wake_mask        <= wake_next;
      wake_force_l1    <= good;
      wake_fault_valid <= fault;
      wake_fault       <= (fill_status == STATUS_UNMAPPED) ? FAULT_UNMAPPED : FAULT_MMU;
      event_fill[0]    <= good && (|wake_next[0]);
      event_fill[1]    <= good && (|wake_next[1]);
      own_late         <= owner_select;
      covered_late     <= covered | ((good && miss_in_page) ? allocate : '0);
    end
  end

  fill_apart : assert property (@(posedge clk) disable iff (!reset_n) !(fill_valid && fill_late));
  mark_apart : assert property (@(posedge clk) disable iff (!reset_n) !(stale_mark_valid && (fill_valid || fill_late)));

  // --------------------------------------------------------------------------
  // Fill at P3: entries freed
  // --------------------------------------------------------------------------
  // The own entry is freed. Every other entry of a good fill's page has
  // lost its waiters and is marked stale, and it is freed as well if it
  // was never sent, so that a sent one waits for its own fill.
  assign release_entry = own_late | (covered_late & ~sent);

  // --------------------------------------------------------------------------
  // Owner query for the fill input
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] owned;

  always_comb begin
    query_valid_bits = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      owned[e]         = valid[e] && sent[e] && entry_ctx[e] == query_ctx && entry_vpn[e] == query_vpn;
      query_valid_bits = query_valid_bits | (owned[e] ? entry_recorded[e] : '0);
    end
  end

  assign query_found = |owned;
  assign query_index = encode(owned);
  assign query_stale = |(owned & stale);

  // --------------------------------------------------------------------------
  // Miss requests
  // --------------------------------------------------------------------------
  // The next request is chosen a cycle ahead, oldest first, and held in the
  // next register. mmu_req_ready is the load enable of both registers and
  // of the sent bits, and reaches no other logic. An entry that a fill
  // frees while it waits in the next register is dropped, not loaded.
  logic                req_valid_q;
  logic                load;
  logic                next_valid;
  logic                next_live;
  logic [MQ_IDX_W-1:0] next_index;
  logic [ENTRIES-1:0]  next_select;
  logic [ENTRIES-1:0]  eligible;
  logic [ENTRIES-1:0]  oldest;
  logic                request_clk;

  assign next_select = next_valid ? (ENTRIES'(1) << next_index) : '0;
  assign next_live   = next_valid && !(|(next_select & covered_late));
  assign load        = !req_valid_q || mmu_req_ready;
  assign load_now    = load ? next_select : '0;

  // Entries that a fill frees at this edge are not chosen
  assign eligible = valid & ~sent & ~next_select & ~own_late & ~covered_late;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++)
        oldest[i] = oldest[i] && !(eligible[j] && older[j][i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid  <= 1'b0;
      next_index  <= '0;
      req_valid_q <= 1'b0;
    end else begin
      if (load || !next_live) begin
        next_valid <= |oldest;
        next_index <= encode(oldest);
      end
      if (load)
        req_valid_q <= next_live;
    end
  end

  tlb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load && next_valid),
    .scan_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  logic [1:0] next_ports;

  always_comb begin
    next_ports = '0;
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < WARPS; w++)
        next_ports[p] = next_ports[p] || (waiting[p][w] && waiting_entry[p][w] == next_index);
  end

  always_ff @(posedge request_clk) begin
    mmu_req_vpn  <= entry_vpn[next_index];
    mmu_req_ctx  <= entry_ctx[next_index];
    mmu_req_port <= next_ports;
  end

  assign mmu_req_valid = req_valid_q;

endmodule
