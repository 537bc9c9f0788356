// ----------------------------------------------------------------------------
// tlb_fill.sv  Fill input, owner lookup and way choice
// ----------------------------------------------------------------------------
module tlb_fill
  import kildare_tlb_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_enable,
  input  logic                open,
  input  logic                mmu_fill_valid,
  output logic                mmu_fill_ready,
  input  logic [VPN_W-1:0]    mmu_fill_vpn,
  input  logic [CTX_W-1:0]    mmu_fill_ctx,
  input  logic [PPN_W-1:0]    mmu_fill_ppn,
  input  logic [1:0]          mmu_fill_size,
  input  logic [PERM_W-1:0]   mmu_fill_perm,
  input  logic [1:0]          mmu_fill_status,
  output logic [CTX_W-1:0]    query_ctx,
  output logic [VPN_W-1:0]    query_vpn,
  input  logic                query_found,
  input  logic [MQ_IDX_W-1:0] query_index,
  input  logic                query_stale,
  input  logic [WAYS-1:0]     query_valid_bits,
  // The held fill is queried at P0, so an invalidation reaches it through
  // the stale bit of its own entry and needs no compare here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                stale_mark_valid,
  input  logic [1:0]          stale_mark_scope,
  input  logic [CTX_W-1:0]    stale_mark_ctx,
  input  logic [VPN_W-1:0]    stale_mark_vpn,
  // verilator lint_on UNUSEDSIGNAL
  output logic                fill_valid,
  output logic [VPN_W-1:0]    fill_vpn,
  output logic [CTX_W-1:0]    fill_ctx,
  output logic [PPN_W-1:0]    fill_ppn,
  output logic [1:0]          fill_size,
  output logic [PERM_W-1:0]   fill_perm,
  output logic [1:0]          fill_status,
  output logic                fill_write,
  output logic                fill_stale,
  output logic                fill_owner_found,
  output logic [MQ_IDX_W-1:0] fill_owner,
  output logic [1:0]          fill_way,
  input  logic                fill_grant
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic              held;
  logic              ready_q;
  logic              take;
  logic              input_clk;
  logic [VPN_W-1:0]  vpn_q;
  logic [CTX_W-1:0]  ctx_q;
  logic [PPN_W-1:0]  ppn_q;
  logic [1:0]        size_q;
  logic [PERM_W-1:0] perm_q;
  logic [1:0]        status_q;

  assign take           = mmu_fill_valid && ready_q;
  assign mmu_fill_ready = ready_q;

  tlb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take),
    .scan_enable (scan_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    vpn_q    <= mmu_fill_vpn;
    ctx_q    <= mmu_fill_ctx;
    ppn_q    <= mmu_fill_ppn;
    size_q   <= mmu_fill_size;
    perm_q   <= mmu_fill_perm;
    status_q <= mmu_fill_status;
  end

  // Ready while the input is empty after this edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held    <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held    <= take || (held && !fill_grant);
      ready_q <= open && !take && (!held || fill_grant);
    end
  end

  // --------------------------------------------------------------------------
  // Fill to the issue stage
  // --------------------------------------------------------------------------
  // Status 3 and size 3 leave as an MMU error. Status 1 decides first, so
  // that a not-mapped fill answers fault 2 whatever its size.
  assign fill_valid = held;
  assign fill_vpn   = vpn_q;
  assign fill_ctx   = ctx_q;
  assign fill_ppn   = ppn_q;
  assign fill_size  = size_q;
  assign fill_perm  = perm_q;

  always_comb begin
    if (status_q == STATUS_UNMAPPED)
      fill_status = STATUS_UNMAPPED;
    else if (status_q != STATUS_OK || size_q == 2'd3)
      fill_status = STATUS_ERROR;
    else
      fill_status = STATUS_OK;
  end

  // --------------------------------------------------------------------------
  // Own entry
  // --------------------------------------------------------------------------
  assign query_ctx        = ctx_q;
  assign query_vpn        = vpn_q;
  assign fill_owner_found = query_found;
  assign fill_owner       = query_index;
  assign fill_stale       = query_stale;

  // --------------------------------------------------------------------------
  // Last written fill
  // --------------------------------------------------------------------------
  // A written fill marks the other entries of its page stale only at P3,
  // so until then its page blocks any later fill that it holds. Fills
  // enter P0 at least two cycles apart, so only the last written fill can
  // still be ahead in P1 to P3.
  logic [2:0]        recent_age;
  logic              recent_clk;
  logic [CTX_W-1:0]  recent_ctx;
  logic [VPN_W-1:0]  recent_vpn;
  logic [1:0]        recent_size;
  logic              recent_cover;

  always_ff @(posedge clk) begin
    if (!reset_n)
      recent_age <= '0;
    else
      recent_age <= {recent_age[1:0], fill_grant && fill_write};
  end

  tlb_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (fill_grant && fill_write),
    .scan_enable (scan_enable),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_ctx  <= ctx_q;
    recent_vpn  <= vpn_q;
    recent_size <= size_q;
  end

  assign recent_cover = (|recent_age)
                     && recent_ctx == ctx_q
                     && ((recent_vpn ^ vpn_q) & page_mask(recent_size)) == '0;

  assign fill_write = query_found
                   && !query_stale
                   && fill_status == STATUS_OK
                   && !recent_cover;

  // --------------------------------------------------------------------------
  // Way choice
  // --------------------------------------------------------------------------
  // Lowest way of the fill's size that the miss probe read as invalid,
  // else the size's round-robin way, which then advances.
  function automatic logic [1:0] lowest_way(input logic [2:0] vacant);
    if (vacant[0])
      lowest_way = 2'd0;
    else if (vacant[1])
      lowest_way = 2'd1;
    else if (vacant[2])
      lowest_way = 2'd2;
    else
      lowest_way = 2'd3;
  endfunction

  logic [3:0] vacant_4k;
  logic [3:0] vacant_64k;
  logic [1:0] vacant_2m;
  logic       vacant_any;
  logic [1:0] turn_4k;
  logic [1:0] turn_64k;
  logic       turn_2m;
  logic       turn_used;

  assign vacant_4k  = ~query_valid_bits[WAY_64K_BASE-1:WAY_4K_BASE];
  assign vacant_64k = ~query_valid_bits[WAY_2M_BASE-1:WAY_64K_BASE];
  assign vacant_2m  = ~query_valid_bits[WAYS-1:WAY_2M_BASE];

  always_comb begin
    case (size_q)
      SIZE_64K: begin
        vacant_any = |vacant_64k;
        fill_way   = vacant_any ? lowest_way(vacant_64k[2:0]) : turn_64k;
      end
      SIZE_2M: begin
        vacant_any = |vacant_2m;
        fill_way   = {1'b0, vacant_any ? !vacant_2m[0] : turn_2m};
      end
      default: begin
        vacant_any = |vacant_4k;
        fill_way   = vacant_any ? lowest_way(vacant_4k[2:0]) : turn_4k;
      end
    endcase
  end

  assign turn_used = fill_grant && fill_write && !vacant_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn_4k  <= '0;
      turn_64k <= '0;
      turn_2m  <= 1'b0;
    end else if (turn_used) begin
      case (size_q)
        SIZE_64K: turn_64k <= turn_64k + 2'd1;
        SIZE_2M:  turn_2m  <= !turn_2m;
        default:  turn_4k  <= turn_4k + 2'd1;
      endcase
    end
  end

endmodule
