// ----------------------------------------------------------------------------
// tlb_l1_select.sv  L1 size priority, way select and response
// ----------------------------------------------------------------------------
module tlb_l1_select
  import kildare_tlb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_enable,
  input  l1_op_t                      op_p1,
  input  logic [WAYS-1:0]             way_hit,
  input  logic [WAYS-1:0]             way_parity_error,
  input  logic [WAYS-1:0]             way_entry_valid,
  input  logic [WAYS-1:0]             way_inv_match,
  input  logic [WAYS-1:0][PPN_W-1:0]  way_ppn,
  input  logic [WAYS-1:0][PERM_W-1:0] way_perm,
  input  logic [MACROS-1:0][63:0]     macro_read,
  output l1_op_t                      op_p2,
  output logic [1:0]                  rsp_valid,
  output logic [PA_W-1:0]             rsp_pa,
  output logic [FAULT_W-1:0]          rsp_fault,
  output logic [WARP_W-1:0]           rsp_warp,
  output logic                        p2_hit,
  output logic                        p2_parity,
  output logic [1:0]                  p2_size,
  output logic [PPN_W-1:0]            p2_ppn,
  output logic [PERM_W-1:0]           p2_perm,
  output logic [WAYS-1:0]             p2_valid_bits,
  output logic                        inv_match_valid,
  output logic [WAYS-1:0]             inv_match,
  output logic                        readback_done,
  output logic [63:0]                 readback_word,
  output logic [1:0]                  event_l1_hit,
  output logic [1:0]                  event_parity
);

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------
  logic stage_clk;

  tlb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (op_p1.valid || op_p2.valid || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // op_p1 is all zero when no operation is in P1. The lookup decode is
  // registered beside it to keep it off the P2 select path.
  logic lookup_read;

  always_ff @(posedge stage_clk) begin
    if (!reset_n) begin
      op_p2       <= '0;
      lookup_read <= 1'b0;
    end else begin
      op_p2       <= op_p1;
      lookup_read <= op_p1.valid && (op_p1.kind == OP_LOOKUP) && op_p1.lookup_l1;
    end
  end

  // --------------------------------------------------------------------------
  // Readback word
  // --------------------------------------------------------------------------
  logic        readback_p1;
  logic        readback_clk;
  logic [63:0] readback_next;

  assign readback_p1 = op_p1.valid && (op_p1.kind == OP_READBACK);

  always_comb begin
    readback_next = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (op_p1.macro == 4'(m))
        readback_next = readback_next | macro_read[m];
    end
  end

  tlb_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_p1),
    .scan_enable (scan_enable),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_word <= readback_next;
  end

  assign readback_done = op_p2.valid && (op_p2.kind == OP_READBACK);

  // --------------------------------------------------------------------------
  // Operation decode
  // --------------------------------------------------------------------------
  // A lookup that read no macro sees the previous results still held in
  // the way registers, so every lookup result is qualified by lookup_read.
  logic parity;

  assign parity = lookup_read && (|way_parity_error);

  // --------------------------------------------------------------------------
  // Way select
  // --------------------------------------------------------------------------
  // Way order is the priority: 4 KB ways, then 64 KB, then 2 MB, lowest
  // first. The one-hot select feeds AND-OR muxes, and each way forms its
  // own address so that no size mux follows the way mux.
  logic [WAYS-1:0] first_hit;
  logic            usable;
  logic [WAYS-1:0] select;
  logic            hit;

  assign first_hit[0] = way_hit[0];

  for (genvar w = 1; w < WAYS; w++) begin : g_first_hit
    assign first_hit[w] = way_hit[w] && !(|way_hit[w-1:0]);
  end

  assign usable = lookup_read && !(|way_parity_error);
  assign select = first_hit & {WAYS{usable}};
  assign hit    = usable && (|way_hit);

  // --------------------------------------------------------------------------
  // Address and translation mux
  // --------------------------------------------------------------------------
  logic [WAYS-1:0][PPN_W-1:0] way_frame;
  logic [PPN_W-1:0]           frame;
  logic [PERM_W-1:0]          perm;
  logic                       large_page;
  logic                       huge_page;

  for (genvar w = WAY_4K_BASE; w < WAY_64K_BASE; w++) begin : g_frame_4k
    assign way_frame[w] = way_ppn[w];
  end

  for (genvar w = WAY_64K_BASE; w < WAY_2M_BASE; w++) begin : g_frame_64k
    assign way_frame[w] = {way_ppn[w][PPN_W-1:4], op_p2.va[15:12]};
  end

  for (genvar w = WAY_2M_BASE; w < WAYS; w++) begin : g_frame_2m
    assign way_frame[w] = {way_ppn[w][PPN_W-1:9], op_p2.va[20:12]};
  end

  always_comb begin
    frame = '0;
    perm  = '0;
    for (int w = 0; w < WAYS; w++) begin
      frame = frame | (way_frame[w] & {PPN_W{select[w]}});
      perm  = perm | (way_perm[w] & {PERM_W{select[w]}});
    end
  end

  assign large_page = |select[WAYS-1:WAY_64K_BASE];
  assign huge_page  = |select[WAYS-1:WAY_2M_BASE];

  // --------------------------------------------------------------------------
  // Response to the port
  // --------------------------------------------------------------------------
  assign rsp_pa    = {frame, op_p2.va[11:0] & {12{hit}}};
  assign rsp_fault = parity ? FAULT_PARITY : perm_fault(perm);
  assign rsp_warp  = op_p2.warp;

  assign rsp_valid[0] = (hit || parity) && !op_p2.port;
  assign rsp_valid[1] = (hit || parity) && op_p2.port;

  assign event_l1_hit[0] = hit && !op_p2.port;
  assign event_l1_hit[1] = hit && op_p2.port;
  assign event_parity[0] = parity && !op_p2.port;
  assign event_parity[1] = parity && op_p2.port;

  // --------------------------------------------------------------------------
  // Result to P3
  // --------------------------------------------------------------------------
  assign p2_hit        = hit;
  assign p2_parity     = parity;
  assign p2_size       = huge_page ? SIZE_2M : (large_page ? SIZE_64K : SIZE_4K);
  assign p2_ppn[27:9]  = frame[27:9];
  assign p2_ppn[8:4]   = frame[8:4] & {5{!huge_page}};
  assign p2_ppn[3:0]   = frame[3:0] & {4{!large_page}};
  assign p2_perm       = perm;
  assign p2_valid_bits = way_entry_valid & {WAYS{lookup_read}};

  // --------------------------------------------------------------------------
  // Invalidation probe result
  // --------------------------------------------------------------------------
  assign inv_match_valid = op_p2.valid && (op_p2.kind == OP_INV_READ);
  assign inv_match       = way_inv_match & {WAYS{inv_match_valid}};

endmodule
