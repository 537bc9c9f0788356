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
  input  logic                stale_mark_valid,
  input  logic [1:0]          stale_mark_scope,
  input  logic [CTX_W-1:0]    stale_mark_ctx,
  input  logic [VPN_W-1:0]    stale_mark_vpn,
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

  assign mmu_fill_ready = '0;
  assign query_ctx = '0;
  assign query_vpn = '0;
  assign fill_valid = '0;
  assign fill_vpn = '0;
  assign fill_ctx = '0;
  assign fill_ppn = '0;
  assign fill_size = '0;
  assign fill_perm = '0;
  assign fill_status = '0;
  assign fill_write = '0;
  assign fill_stale = '0;
  assign fill_owner_found = '0;
  assign fill_owner = '0;
  assign fill_way = '0;

endmodule
