// ----------------------------------------------------------------------------
// tlb_miss_queue.sv  Merging miss queue and MMU request port
// ----------------------------------------------------------------------------
module tlb_miss_queue
  import kildare_tlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  miss_valid,
  input  logic                  miss_port,
  input  logic [WARP_W-1:0]     miss_warp,
  input  logic [CTX_W-1:0]      miss_ctx,
  input  logic [VPN_W-1:0]      miss_vpn,
  input  logic [WAYS-1:0]       miss_valid_bits,
  output logic                  miss_merged,
  output logic                  miss_full,
  input  logic                  fill_valid,
  input  logic                  fill_owner_found,
  input  logic [MQ_IDX_W-1:0]   fill_owner,
  input  logic [CTX_W-1:0]      fill_ctx,
  input  logic [VPN_W-1:0]      fill_vpn,
  input  logic [1:0]            fill_size,
  input  logic [1:0]            fill_status,
  input  logic                  fill_stale,
  output logic                  fill_owner_stale,
  input  logic [CTX_W-1:0]      query_ctx,
  input  logic [VPN_W-1:0]      query_vpn,
  output logic                  query_found,
  output logic [MQ_IDX_W-1:0]   query_index,
  output logic                  query_stale,
  output logic [WAYS-1:0]       query_valid_bits,
  input  logic                  stale_mark_valid,
  input  logic [1:0]            stale_mark_scope,
  input  logic [CTX_W-1:0]      stale_mark_ctx,
  input  logic [VPN_W-1:0]      stale_mark_vpn,
  output logic [1:0][WARPS-1:0] wake_mask,
  output logic                  wake_force_l1,
  output logic                  wake_fault_valid,
  output logic [FAULT_W-1:0]    wake_fault,
  output logic                  retry_wake,
  output logic                  mmu_req_valid,
  input  logic                  mmu_req_ready,
  output logic [VPN_W-1:0]      mmu_req_vpn,
  output logic [CTX_W-1:0]      mmu_req_ctx,
  output logic [1:0]            mmu_req_port,
  output logic [4:0]            occupancy,
  output logic [1:0]            event_fill
);

  assign miss_merged = '0;
  assign miss_full = '0;
  assign fill_owner_stale = '0;
  assign query_found = '0;
  assign query_index = '0;
  assign query_stale = '0;
  assign query_valid_bits = '0;
  assign wake_mask = '0;
  assign wake_force_l1 = '0;
  assign wake_fault_valid = '0;
  assign wake_fault = '0;
  assign retry_wake = '0;
  assign mmu_req_valid = '0;
  assign mmu_req_vpn = '0;
  assign mmu_req_ctx = '0;
  assign mmu_req_port = '0;
  assign occupancy = '0;
  assign event_fill = '0;

endmodule
