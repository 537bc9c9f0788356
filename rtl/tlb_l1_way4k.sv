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
  input  logic [VPN_W-1:0]  compare_vpn,
  input  logic [CTX_W-1:0]  compare_ctx,
  output logic              hit,
  output logic              parity_error,
  output logic              entry_valid,
  output logic              inv_match,
  output logic [PPN_W-1:0]  ppn,
  output logic [PERM_W-1:0] perm
);

  assign tag_read = '0;
  assign data_read = '0;
  assign hit = '0;
  assign parity_error = '0;
  assign entry_valid = '0;
  assign inv_match = '0;
  assign ppn = '0;
  assign perm = '0;

endmodule
