// ----------------------------------------------------------------------------
// tlb_l1_way4k.sv  One 4 KB L1 way with P1 compare
// ----------------------------------------------------------------------------
module tlb_l1_way4k
  import kildare_tlb_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              tag_enable,
  input  logic              tag_write,
  input  logic              data_enable,
  input  logic              data_write,
  input  logic [7:0]        address,
  input  logic [33:0]       tag_write_data,
  input  logic [31:0]       data_write_data,
  output logic [63:0]       tag_read,
  output logic [63:0]       data_read,
  input  logic              compare_lookup,
  input  logic              compare_inv,
  input  logic [1:0]        compare_scope,
  // The set index (VPN[7:0]) is already applied through the address.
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
  // Macros
  // --------------------------------------------------------------------------
  logic [33:0] tag_word;
  logic [31:0] data_word;

  tlb_sram_256x34 u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_word)
  );

  tlb_sram_256x32 u_data (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (address),
    .write_data (data_write_data),
    .read_data  (data_word)
  );

  assign tag_read  = {30'b0, tag_word};
  assign data_read = {32'b0, data_word};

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

  assign word_valid    = tag_word[32];
  assign context_match = (tag_word[31:28] == compare_ctx);
  assign tag_match     = (tag_word[27:0] == compare_vpn[35:8]);
  assign scope_match   = tag_match || (compare_scope != SCOPE_PAGE);

  assign hit_next    = compare_lookup && word_valid && context_match && tag_match;
  assign parity_next = compare_lookup && ((^tag_word) || (^data_word));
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
  always_ff @(posedge result_clk) begin
    ppn  <= data_word[27:0];
    perm <= data_word[30:28];
  end

endmodule
