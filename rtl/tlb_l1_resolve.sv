// ----------------------------------------------------------------------------
// tlb_l1_resolve.sv  L1 resolve stage: refill, merge and park
// ----------------------------------------------------------------------------
module tlb_l1_resolve
  import kildare_tlb_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_enable,
  input  logic                l0_enable,
  input  l1_op_t              op_p2,
  input  logic                p2_hit,
  input  logic                p2_parity,
  input  logic [1:0]          p2_size,
  input  logic [PPN_W-1:0]    p2_ppn,
  input  logic [PERM_W-1:0]   p2_perm,
  input  logic [WAYS-1:0]     p2_valid_bits,
  output logic                l0_write_valid,
  output logic [CTX_W-1:0]    l0_write_ctx,
  output logic [VPN_W-1:0]    l0_write_vpn,
  output logic [1:0]          l0_write_size,
  output logic [PPN_W-1:0]    l0_write_ppn,
  output logic [PERM_W-1:0]   l0_write_perm,
  output logic                mq_miss_valid,
  output logic                mq_miss_port,
  output logic [WARP_W-1:0]   mq_miss_warp,
  output logic [CTX_W-1:0]    mq_miss_ctx,
  output logic [VPN_W-1:0]    mq_miss_vpn,
  output logic [WAYS-1:0]     mq_miss_valid_bits,
  input  logic                mq_miss_merged,
  input  logic                mq_miss_full,
  output logic                mq_fill_valid,
  output logic                mq_fill_owner_found,
  output logic [MQ_IDX_W-1:0] mq_fill_owner,
  output logic [CTX_W-1:0]    mq_fill_ctx,
  output logic [VPN_W-1:0]    mq_fill_vpn,
  output logic [1:0]          mq_fill_size,
  output logic [1:0]          mq_fill_status,
  output logic                mq_fill_stale,
  input  logic                mq_fill_owner_stale,
  output logic [1:0]          retry_valid,
  output logic [WARP_W-1:0]   retry_warp,
  output logic [1:0]          event_miss,
  output logic [1:0]          event_merge
);

  assign l0_write_valid = '0;
  assign l0_write_ctx = '0;
  assign l0_write_vpn = '0;
  assign l0_write_size = '0;
  assign l0_write_ppn = '0;
  assign l0_write_perm = '0;
  assign mq_miss_valid = '0;
  assign mq_miss_port = '0;
  assign mq_miss_warp = '0;
  assign mq_miss_ctx = '0;
  assign mq_miss_vpn = '0;
  assign mq_miss_valid_bits = '0;
  assign mq_fill_valid = '0;
  assign mq_fill_owner_found = '0;
  assign mq_fill_owner = '0;
  assign mq_fill_ctx = '0;
  assign mq_fill_vpn = '0;
  assign mq_fill_size = '0;
  assign mq_fill_status = '0;
  assign mq_fill_stale = '0;
  assign retry_valid = '0;
  assign retry_warp = '0;
  assign event_miss = '0;
  assign event_merge = '0;

endmodule
