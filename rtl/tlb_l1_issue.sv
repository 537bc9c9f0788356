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

  assign lookup_grant = '0;
  assign fill_grant = '0;
  assign inject_used = '0;
  assign inv_ready = '0;
  assign l0_inv_valid = '0;
  assign l0_inv_scope = '0;
  assign l0_inv_ctx = '0;
  assign l0_inv_vpn = '0;
  assign stale_mark_valid = '0;
  assign stale_mark_scope = '0;
  assign stale_mark_ctx = '0;
  assign stale_mark_vpn = '0;
  assign macro_enable = '0;
  assign macro_write = '0;
  assign address_4k = '0;
  assign address_64k = '0;
  assign address_2m = '0;
  assign write_tag = '0;
  assign write_data = '0;
  assign write_64k = '0;
  assign write_2m = '0;
  assign op_p1 = '0;
  assign walk_done = '0;
  assign inv_busy = '0;
  assign event_invalidation = '0;

endmodule
