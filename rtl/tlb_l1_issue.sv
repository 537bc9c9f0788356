// ----------------------------------------------------------------------------
// tlb_l1_issue.sv  L1 issue stage, reset walk and invalidation
// ----------------------------------------------------------------------------
module tlb_l1_issue
  import kildare_tlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_enable,
  input  logic [1:0]             lookup_valid,
  input  logic [1:0][VA_W-1:0]   lookup_va,
  input  logic [1:0][CTX_W-1:0]  lookup_ctx,
  input  logic [1:0][WARP_W-1:0] lookup_warp,
  input  logic [1:0]             lookup_l1,
  output logic [1:0]             lookup_grant,
  input  logic                   fill_valid,
  input  logic [VPN_W-1:0]       fill_vpn,
  input  logic [CTX_W-1:0]       fill_ctx,
  input  logic [PPN_W-1:0]       fill_ppn,
  input  logic [1:0]             fill_size,
  input  logic [PERM_W-1:0]      fill_perm,
  input  logic [1:0]             fill_status,
  input  logic                   fill_write,
  input  logic                   fill_stale,
  input  logic                   fill_owner_found,
  input  logic [MQ_IDX_W-1:0]    fill_owner,
  input  logic [1:0]             fill_way,
  output logic                   fill_grant,
  input  logic                   inject_parity,
  output logic                   inject_used,
  input  logic                   readback_start,
  input  logic [3:0]             readback_macro,
  input  logic [7:0]             readback_set,
  input  logic                   inv_valid,
  input  logic [1:0]             inv_scope,
  input  logic [CTX_W-1:0]       inv_ctx,
  input  logic [VPN_W-1:0]       inv_vpn,
  output logic                   inv_ready,
  input  logic                   inv_match_valid,
  input  logic [WAYS-1:0]        inv_match,
  output logic                   l0_inv_valid,
  output logic [1:0]             l0_inv_scope,
  output logic [CTX_W-1:0]       l0_inv_ctx,
  output logic [VPN_W-1:0]       l0_inv_vpn,
  output logic                   stale_mark_valid,
  output logic [1:0]             stale_mark_scope,
  output logic [CTX_W-1:0]       stale_mark_ctx,
  output logic [VPN_W-1:0]       stale_mark_vpn,
  output logic [MACROS-1:0]      macro_enable,
  output logic [MACROS-1:0]      macro_write,
  output logic [7:0]             address_4k,
  output logic [6:0]             address_64k,
  output logic [6:0]             address_2m,
  output logic [33:0]            write_tag,
  output logic [31:0]            write_data,
  output logic [63:0]            write_64k,
  output logic [63:0]            write_2m,
  output l1_op_t                 op_p1,
  output logic                   walk_done,
  output logic                   inv_busy,
  output logic                   event_invalidation
);

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------
  // One flop per state, so that the arbitration below starts from flops.
  logic       seq_idle;
  logic       seq_drain;
  logic       seq_clear_l0;
  logic       seq_probe;
  logic       seq_sweep;
  logic [8:0] set_count;
  logic       phase;
  logic       ready_q;
  logic       occupied_p2;
  logic       occupied_p3;
  logic       prefer_tex;

  // --------------------------------------------------------------------------
  // Invalidation request
  // --------------------------------------------------------------------------
  // The MMU fields are registered as they arrive, and normalized after the
  // flops to keep logic off the input path. Scope 3 is taken as all, and
  // fields that the scope does not use leave as zero.
  logic             accept;
  logic             request_clk;
  logic [1:0]       scope_q;
  logic [CTX_W-1:0] ctx_q;
  logic [VPN_W-1:0] vpn_q;
  logic             page_scope;
  logic             all_scope;
  logic [1:0]       request_scope;
  logic [CTX_W-1:0] request_ctx;
  logic [VPN_W-1:0] request_vpn;

  // The ready cycle is excluded because the MMU drops valid only after it.
  assign accept = seq_idle && inv_valid && !ready_q;

  tlb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n)
      scope_q <= SCOPE_PAGE;
    else
      scope_q <= inv_scope;
  end

  always_ff @(posedge request_clk) begin
    ctx_q <= inv_ctx;
    vpn_q <= inv_vpn;
  end

  assign page_scope    = (scope_q == SCOPE_PAGE);
  assign all_scope     = scope_q[1];
  assign request_scope = all_scope ? SCOPE_ALL : scope_q;
  assign request_ctx   = ctx_q & {CTX_W{!all_scope}};
  assign request_vpn   = vpn_q & {VPN_W{page_scope}};

  // --------------------------------------------------------------------------
  // Drain check
  // --------------------------------------------------------------------------
  logic drained;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied_p2 <= 1'b0;
      occupied_p3 <= 1'b0;
    end else begin
      occupied_p2 <= op_p1.valid;
      occupied_p3 <= occupied_p2;
    end
  end

  assign drained = !op_p1.valid && !occupied_p2 && !occupied_p3;

  // --------------------------------------------------------------------------
  // Probe steps
  // --------------------------------------------------------------------------
  // A page or context probe alternates a read slot and a write slot. The
  // match of a read returns from P2 two cycles later, is registered with
  // its set, and is written in the next slot, which is always a write slot,
  // one set behind the reads. The 128-set macros are read only for the
  // first 128 sets of a context walk, so their matches above that are stale
  // words and are dropped at capture.
  logic            reads_left;
  logic            probe_read;
  logic            probe_write;
  logic            probe_done;
  logic            large_read;
  logic [7:0]      captured_set;
  logic [WAYS-1:0] captured_match;
  logic            capture_clk;
  logic [WAYS-1:0] match_q;
  logic [7:0]      write_set;
  logic            write_pending;

  assign probe_read  = reads_left && !phase;
  assign probe_write = write_pending;
  assign probe_done  = seq_probe && phase && (set_count == (page_scope ? 9'd1 : 9'd256));
  assign large_read  = page_scope || !set_count[7];

  assign captured_set   = set_count[7:0] - 8'd1;
  assign captured_match = inv_match & {{6{page_scope || !captured_set[7]}}, 4'hf};

  tlb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (inv_match_valid),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    match_q   <= captured_match;
    write_set <= captured_set;
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic last_set;
  logic walk_end;

  assign last_set = (set_count[7:0] == 8'hff);
  assign walk_end = seq_sweep && last_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq_idle      <= 1'b0;
      seq_drain     <= 1'b0;
      seq_clear_l0  <= 1'b0;
      seq_probe     <= 1'b0;
      seq_sweep     <= 1'b1;
      set_count     <= '0;
      phase         <= 1'b0;
      reads_left    <= 1'b0;
      write_pending <= 1'b0;
      walk_done     <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      seq_idle     <= (seq_idle && !accept) || probe_done || walk_end;
      seq_drain    <= accept || (seq_drain && !drained);
      seq_clear_l0 <= seq_drain && drained;
      seq_probe    <= (seq_clear_l0 && !all_scope) || (seq_probe && !probe_done);
      seq_sweep    <= (seq_clear_l0 && all_scope) || (seq_sweep && !last_set);

      // set counter and probe phase
      phase <= seq_probe && !phase;
      if (probe_done || walk_end)
        set_count <= '0;
      else if (seq_sweep || (seq_probe && phase))
        set_count <= set_count + 9'd1;

      // probe reads and writes
      if (seq_clear_l0 && !all_scope)
        reads_left <= 1'b1;
      else if (probe_read && (page_scope || last_set))
        reads_left <= 1'b0;
      write_pending <= inv_match_valid && (|captured_match);

      // completion
      if (walk_end)
        walk_done <= 1'b1;
      ready_q <= probe_done || (walk_end && walk_done);
    end
  end

  assign inv_ready          = ready_q;
  assign event_invalidation = ready_q;
  assign inv_busy           = walk_done && !seq_idle;

  // L0 clear
  assign l0_inv_valid = seq_clear_l0;
  assign l0_inv_scope = request_scope;
  assign l0_inv_ctx   = request_ctx;
  assign l0_inv_vpn   = request_vpn;

  // Stale marks go out with the L0 clear, after the drain, so that they also
  // cover entries allocated by lookups that were still in P1 to P3.
  assign stale_mark_valid = seq_clear_l0;
  assign stale_mark_scope = request_scope;
  assign stale_mark_ctx   = request_ctx;
  assign stale_mark_vpn   = request_vpn;

  // --------------------------------------------------------------------------
  // Readback request
  // --------------------------------------------------------------------------
  logic       readback_pending;
  logic       readback_clk;
  logic [3:0] readback_macro_q;
  logic [7:0] readback_set_q;

  tlb_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_start),
    .scan_enable (scan_enable),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_macro_q <= readback_macro;
    readback_set_q   <= readback_set;
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // Fills and lookups enter only while the sequencer is idle, which also
  // holds them off during the reset walk.
  logic inv_step;
  logic traffic_open;
  logic fill_take;
  logic readback_take;
  logic lookup_open;

  assign inv_step      = seq_sweep || probe_read || probe_write;
  assign traffic_open  = seq_idle;
  assign fill_take     = traffic_open && fill_valid;
  assign readback_take = !inv_step && !fill_take && readback_pending;
  assign lookup_open   = traffic_open && !fill_valid && !readback_pending;

  assign lookup_grant[0] = lookup_open && lookup_valid[0] && (!lookup_valid[1] || !prefer_tex);
  assign lookup_grant[1] = lookup_open && lookup_valid[1] && (!lookup_valid[0] || prefer_tex);

  assign fill_grant  = fill_take;
  assign inject_used = fill_take && fill_write && inject_parity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefer_tex       <= 1'b0;
      readback_pending <= 1'b0;
    end else begin
      if (lookup_grant[0])
        prefer_tex <= 1'b1;
      else if (lookup_grant[1])
        prefer_tex <= 1'b0;
      readback_pending <= readback_start || (readback_pending && !readback_take);
    end
  end

  // --------------------------------------------------------------------------
  // Fill words
  // --------------------------------------------------------------------------
  // Even parity over each stored word. An injection inverts the parity of
  // the one word of a large page, or of the tag word of a 4 KB page.
  logic [32:0] tag_body;
  logic [30:0] data_body;
  logic [56:0] body_64k;
  logic [46:0] body_2m;

  assign tag_body  = {1'b1, fill_ctx, fill_vpn[35:8]};
  assign data_body = {fill_perm, fill_ppn};
  assign body_64k  = {1'b1, fill_ctx, fill_vpn[35:11], fill_perm, fill_ppn[27:4]};
  assign body_2m   = {1'b1, fill_ctx, fill_vpn[35:16], fill_perm, fill_ppn[27:9]};

  // Every write outside the idle state is a zero write.
  assign write_tag  = {(^tag_body) ^ inject_parity, tag_body} & {34{traffic_open}};
  assign write_data = {^data_body, data_body} & {32{traffic_open}};
  assign write_64k  = {6'b0, (^body_64k) ^ inject_parity, body_64k} & {64{traffic_open}};
  assign write_2m   = {16'b0, (^body_2m) ^ inject_parity, body_2m} & {64{traffic_open}};

  // --------------------------------------------------------------------------
  // Macro enables and addresses
  // --------------------------------------------------------------------------
  // At most one slot owner is active a cycle, so the macro controls are
  // AND-OR muxes rather than a priority chain.
  logic              probe_slot;
  logic              fill_writes;
  logic [MACROS-1:0] probe_macros;
  logic [MACROS-1:0] clear_macros;
  logic [MACROS-1:0] fill_macros;
  logic [MACROS-1:0] readback_macros;
  logic [7:0]        probe_set;
  logic [7:0]        probe_4k;
  logic [6:0]        probe_64k;
  logic [6:0]        probe_2m;

  assign probe_slot   = probe_read || probe_write;
  assign fill_writes  = fill_take && fill_write;
  assign probe_macros = {{6{large_read}}, 8'hff};
  assign clear_macros = {match_q[WAYS-1:WAY_64K_BASE], match_q[WAY_64K_BASE-1:0], match_q[WAY_64K_BASE-1:0]};

  always_comb begin
    fill_macros = '0;
    case (fill_size)
      SIZE_4K: begin
        fill_macros[MACRO_TAG_BASE + 32'(fill_way)] = 1'b1;
        fill_macros[MACRO_DAT_BASE + 32'(fill_way)] = 1'b1;
      end
      SIZE_64K: fill_macros[MACRO_64K_BASE + 32'(fill_way)] = 1'b1;
      SIZE_2M:  fill_macros[MACRO_2M_BASE + 32'(fill_way[0])] = 1'b1;
      default:  fill_macros = '0;
    endcase
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      readback_macros[m] = (readback_macro_q == 4'(m));
  end

  assign macro_enable = {MACROS{seq_sweep}}
                      | ({MACROS{probe_read}} & probe_macros)
                      | ({MACROS{probe_write}} & clear_macros)
                      | ({MACROS{fill_writes}} & fill_macros)
                      | ({MACROS{readback_take}} & readback_macros)
                      | {MACROS{|(lookup_grant & lookup_l1)}};

  assign macro_write = {MACROS{seq_sweep}}
                     | ({MACROS{probe_write}} & clear_macros)
                     | ({MACROS{fill_writes}} & fill_macros);

  // probe sets
  assign probe_set = probe_write ? write_set : set_count[7:0];
  assign probe_4k  = page_scope ? vpn_q[7:0] : probe_set;
  assign probe_64k = page_scope ? vpn_q[10:4] : probe_set[6:0];
  assign probe_2m  = page_scope ? vpn_q[15:9] : probe_set[6:0];

  assign address_4k = ({8{seq_sweep}} & set_count[7:0])
                    | ({8{probe_slot}} & probe_4k)
                    | ({8{fill_take}} & fill_vpn[7:0])
                    | ({8{readback_take}} & readback_set_q)
                    | ({8{lookup_grant[0]}} & lookup_va[0][19:12])
                    | ({8{lookup_grant[1]}} & lookup_va[1][19:12]);

  assign address_64k = ({7{seq_sweep}} & set_count[6:0])
                     | ({7{probe_slot}} & probe_64k)
                     | ({7{fill_take}} & fill_vpn[10:4])
                     | ({7{readback_take}} & readback_set_q[6:0])
                     | ({7{lookup_grant[0]}} & lookup_va[0][22:16])
                     | ({7{lookup_grant[1]}} & lookup_va[1][22:16]);

  assign address_2m = ({7{seq_sweep}} & set_count[6:0])
                    | ({7{probe_slot}} & probe_2m)
                    | ({7{fill_take}} & fill_vpn[15:9])
                    | ({7{readback_take}} & readback_set_q[6:0])
                    | ({7{lookup_grant[0]}} & lookup_va[0][27:21])
                    | ({7{lookup_grant[1]}} & lookup_va[1][27:21]);

  // --------------------------------------------------------------------------
  // Operation into P1
  // --------------------------------------------------------------------------
  l1_op_t op_next;
  logic   stage_clk;

  // granted lookup
  logic              lookup_port;
  logic [VA_W-1:0]   lookup_chosen_va;
  logic [CTX_W-1:0]  lookup_chosen_ctx;
  logic [WARP_W-1:0] lookup_chosen_warp;
  logic              lookup_chosen_l1;

  assign lookup_port        = lookup_grant[1];
  assign lookup_chosen_va   = lookup_port ? lookup_va[1] : lookup_va[0];
  assign lookup_chosen_ctx  = lookup_port ? lookup_ctx[1] : lookup_ctx[0];
  assign lookup_chosen_warp = lookup_port ? lookup_warp[1] : lookup_warp[0];
  assign lookup_chosen_l1   = lookup_port ? lookup_l1[1] : lookup_l1[0];

  always_comb begin
    op_next = '0;
    if (seq_sweep) begin
      op_next.valid     = 1'b1;
      op_next.kind      = OP_WALK;
      op_next.inv_scope = request_scope;
      if (walk_done)
        op_next.kind = OP_INV_WRITE;
    end else if (probe_slot) begin
      op_next.valid     = 1'b1;
      op_next.kind      = OP_INV_WRITE;
      op_next.ctx       = request_ctx;
      op_next.va        = {request_vpn, 12'b0};
      op_next.inv_scope = request_scope;
      if (probe_read)
        op_next.kind = OP_INV_READ;
    end else if (fill_take) begin
      op_next.valid       = 1'b1;
      op_next.kind        = OP_FILL;
      op_next.ctx         = fill_ctx;
      op_next.va          = {fill_vpn, 12'b0};
      op_next.size        = fill_size;
      op_next.ppn         = fill_ppn;
      op_next.perm        = fill_perm;
      op_next.status      = fill_status;
      op_next.fill_write  = fill_write;
      op_next.stale       = fill_stale;
      op_next.owner_found = fill_owner_found;
      op_next.owner       = fill_owner;
    end else if (readback_take) begin
      op_next.valid = 1'b1;
      op_next.kind  = OP_READBACK;
      op_next.macro = readback_macro_q;
    end else if (|lookup_grant) begin
      op_next.valid     = 1'b1;
      op_next.kind      = OP_LOOKUP;
      op_next.port      = lookup_port;
      op_next.warp      = lookup_chosen_warp;
      op_next.ctx       = lookup_chosen_ctx;
      op_next.va        = lookup_chosen_va;
      op_next.lookup_l1 = lookup_chosen_l1;
    end
  end

  tlb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (op_next.valid || op_p1.valid || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!reset_n)
      op_p1 <= '0;
    else
      op_p1 <= op_next;
  end

endmodule
