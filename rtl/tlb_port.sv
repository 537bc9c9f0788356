// ----------------------------------------------------------------------------
// tlb_port.sv  Lookup port pipeline with filters and parked table
// ----------------------------------------------------------------------------
module tlb_port
  import kildare_tlb_pkg::*;
#(
  parameter int L0_ENTRIES = 16,
  parameter int L0_IDX_W   = $clog2(L0_ENTRIES)
)
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  open,
  input  logic                  l0_enable,
  input  logic                  filter_enable,
  input  logic                  l1_enable,
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [VA_W-1:0]       req_va,
  input  logic [WARP_W-1:0]     req_warp,
  input  logic [CTX_W-1:0]      req_ctx,
  output logic                  rsp_valid,
  output logic [PA_W-1:0]       rsp_pa,
  output logic [FAULT_W-1:0]    rsp_fault,
  output logic [WARP_W-1:0]     rsp_warp,
  output logic                  search_valid,
  output logic [VPN_W-1:0]      search_vpn,
  output logic [CTX_W-1:0]      search_ctx,
  output logic                  search_filter_hit,
  output logic [L0_IDX_W-1:0]   search_filter_index,
  input  logic                  search_hit,
  input  logic [L0_IDX_W-1:0]   search_index,
  input  logic [PPN_W-1:0]      search_ppn,
  input  logic [1:0]            search_size,
  input  logic [PERM_W-1:0]     search_perm,
  input  logic [L0_ENTRIES-1:0] l0_clear,
  output logic                  miss_valid,
  output logic [VA_W-1:0]       miss_va,
  output logic [CTX_W-1:0]      miss_ctx,
  output logic [WARP_W-1:0]     miss_warp,
  output logic                  miss_lookup_l1,
  input  logic                  miss_grant,
  input  logic                  l1_rsp_valid,
  input  logic [PA_W-1:0]       l1_rsp_pa,
  input  logic [FAULT_W-1:0]    l1_rsp_fault,
  input  logic [WARP_W-1:0]     l1_rsp_warp,
  input  logic                  retry_valid,
  input  logic [WARP_W-1:0]     retry_warp,
  input  logic                  retry_wake,
  input  logic [WARPS-1:0]      wake_mask,
  input  logic                  wake_force_l1,
  input  logic                  wake_fault_valid,
  input  logic [FAULT_W-1:0]    wake_fault,
  output logic                  event_lookup,
  output logic                  event_filter_hit,
  output logic                  event_l0_hit
);

  assign req_ready = '0;
  assign rsp_valid = '0;
  assign rsp_pa = '0;
  assign rsp_fault = '0;
  assign rsp_warp = '0;
  assign search_valid = '0;
  assign search_vpn = '0;
  assign search_ctx = '0;
  assign search_filter_hit = '0;
  assign search_filter_index = '0;
  assign miss_valid = '0;
  assign miss_va = '0;
  assign miss_ctx = '0;
  assign miss_warp = '0;
  assign miss_lookup_l1 = '0;
  assign event_lookup = '0;
  assign event_filter_hit = '0;
  assign event_l0_hit = '0;

endmodule
