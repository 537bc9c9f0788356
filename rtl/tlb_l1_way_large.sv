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
  input  logic [VPN_W-1:0]  compare_vpn,
  input  logic [CTX_W-1:0]  compare_ctx,
  output logic              hit,
  output logic              parity_error,
  output logic              entry_valid,
  output logic              inv_match,
  output logic [PPN_W-1:0]  ppn,
  output logic [PERM_W-1:0] perm
);

  assign read_data = '0;
  assign hit = '0;
  assign parity_error = '0;
  assign entry_valid = '0;
  assign inv_match = '0;
  assign ppn = '0;
  assign perm = '0;

endmodule
