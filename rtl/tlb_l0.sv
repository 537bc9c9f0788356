// ----------------------------------------------------------------------------
// tlb_l0.sv  Fully associative L0 translation entries
// ----------------------------------------------------------------------------
module tlb_l0
  import kildare_tlb_pkg::*;
#(
  parameter int L0_ENTRIES = 16,
  parameter int L0_IDX_W   = $clog2(L0_ENTRIES)
)
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_enable,
  input  logic [1:0]               search_valid,
  input  logic [1:0][VPN_W-1:0]    search_vpn,
  input  logic [1:0][CTX_W-1:0]    search_ctx,
  input  logic [1:0]               search_filter_hit,
  input  logic [1:0][L0_IDX_W-1:0] search_filter_index,
  output logic [1:0]               search_hit,
  output logic [1:0][L0_IDX_W-1:0] search_index,
  output logic [1:0][PPN_W-1:0]    search_ppn,
  output logic [1:0][1:0]          search_size,
  output logic [1:0][PERM_W-1:0]   search_perm,
  input  logic                     write_valid,
  input  logic [CTX_W-1:0]         write_ctx,
  input  logic [VPN_W-1:0]         write_vpn,
  input  logic [1:0]               write_size,
  input  logic [PPN_W-1:0]         write_ppn,
  input  logic [PERM_W-1:0]        write_perm,
  input  logic                     inv_valid,
  input  logic [1:0]               inv_scope,
  input  logic [CTX_W-1:0]         inv_ctx,
  input  logic [VPN_W-1:0]         inv_vpn,
  output logic [L0_ENTRIES-1:0]    clear,
  input  logic [4:0]               readback_index,
  output logic                     readback_valid,
  output logic [CTX_W-1:0]         readback_ctx,
  output logic [VPN_W-1:0]         readback_vpn,
  output logic [1:0]               readback_size,
  output logic [PPN_W-1:0]         readback_ppn,
  output logic [PERM_W-1:0]        readback_perm,
  output logic                     readback_nru
);

  assign search_hit = '0;
  assign search_index = '0;
  assign search_ppn = '0;
  assign search_size = '0;
  assign search_perm = '0;
  assign clear = '0;
  assign readback_valid = '0;
  assign readback_ctx = '0;
  assign readback_vpn = '0;
  assign readback_size = '0;
  assign readback_ppn = '0;
  assign readback_perm = '0;
  assign readback_nru = '0;

endmodule
