// ----------------------------------------------------------------------------
// tlb_l1_way_large.sv  One 64 KB or 2 MB L1 way with P1 compare
// ----------------------------------------------------------------------------
module tlb_l1_way_large
  import kildare_tlb_pkg::*;
#(
  parameter logic [1:0] SIZE = 2'd1
)
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              enable,
  input  logic              write,
  input  logic [6:0]        address,
  input  logic [63:0]       write_data,
  output logic [63:0]       read_data,
  input  logic              compare_lookup,
  input  logic              compare_inv,
  input  logic [1:0]        compare_scope,
  // VPN bits below the tag are the set index or lie inside the page.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [VPN_W-1:0]  compare_vpn,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [CTX_W-1:0]  compare_ctx,
  output logic              hit,
  output logic              parity_error,
  output logic              entry_valid,
  output logic              inv_match,
  output logic [PPN_W-1:0]  ppn,
  output logic [PERM_W-1:0] perm
);

  // --------------------------------------------------------------------------
  // Word layout
  // --------------------------------------------------------------------------
  localparam int TAG_W    = (SIZE == SIZE_2M) ? 20 : 25;
  localparam int FRAME_W  = (SIZE == SIZE_2M) ? 19 : 24;
  localparam int OFFSET_W = PPN_W - FRAME_W;
  localparam int PERM_LSB = FRAME_W;
  localparam int TAG_LSB  = PERM_LSB + PERM_W;
  localparam int CTX_LSB  = TAG_LSB + TAG_W;
  localparam int VALID    = CTX_LSB + CTX_W;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [63:0] word;

  tlb_sram_128x64 u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (word)
  );

  assign read_data = word;

  // --------------------------------------------------------------------------
  // Compare and parity
  // --------------------------------------------------------------------------
  logic word_valid;
  logic context_match;
  logic tag_match;
  logic scope_match;
  logic hit_next;
  logic parity_next;
  logic inv_next;

  assign word_valid    = word[VALID];
  assign context_match = (word[CTX_LSB +: CTX_W] == compare_ctx);
  assign tag_match     = (word[TAG_LSB +: TAG_W] == compare_vpn[VPN_W-1 -: TAG_W]);
  assign scope_match   = tag_match || (compare_scope != SCOPE_PAGE);

  // Parity covers the unused upper bits too, since they are stored as zero.
  assign hit_next    = compare_lookup && word_valid && context_match && tag_match;
  assign parity_next = compare_lookup && (^word);
  assign inv_next    = compare_inv && word_valid && context_match && scope_match;

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------
  logic result_clk;

  tlb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_lookup || compare_inv || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!reset_n) begin
      hit          <= 1'b0;
      parity_error <= 1'b0;
      entry_valid  <= 1'b0;
      inv_match    <= 1'b0;
    end else begin
      hit          <= hit_next;
      parity_error <= parity_next;
      entry_valid  <= word_valid;
      inv_match    <= inv_next;
    end
  end

  // translation behind hit
  logic [FRAME_W-1:0] frame;

  always_ff @(posedge result_clk) begin
    frame <= word[FRAME_W-1:0];
    perm  <= word[PERM_LSB +: PERM_W];
  end

  // PA[39:12] with the bits inside the page zero
  assign ppn = {frame, {OFFSET_W{1'b0}}};

endmodule
