// ----------------------------------------------------------------------------
// tlb_regs.sv  Register file, counters and readback
// ----------------------------------------------------------------------------
module tlb_regs
  import kildare_tlb_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              test_mode,
  input  logic              req_level,
  input  logic              write_held,
  input  logic [7:0]        addr_held,
  input  logic [31:0]       wdata_held,
  output logic              ack_level,
  output logic [31:0]       rdata,
  output logic              l0_enable,
  output logic              filter_enable,
  output logic              l1_enable,
  output logic              inject_parity,
  input  logic              inject_used,
  input  logic              walk_done,
  input  logic              inv_busy,
  input  logic [4:0]        mq_occupancy,
  output logic [4:0]        l0_readback_index,
  input  logic              l0_readback_valid,
  input  logic [CTX_W-1:0]  l0_readback_ctx,
  input  logic [VPN_W-1:0]  l0_readback_vpn,
  input  logic [1:0]        l0_readback_size,
  input  logic [PPN_W-1:0]  l0_readback_ppn,
  input  logic [PERM_W-1:0] l0_readback_perm,
  input  logic              l0_readback_nru,
  output logic              l1_readback_start,
  output logic [3:0]        l1_readback_macro,
  output logic [7:0]        l1_readback_set,
  input  logic              l1_readback_done,
  input  logic [63:0]       l1_readback_word,
  input  logic [1:0]        event_lookup,
  input  logic [1:0]        event_filter_hit,
  input  logic [1:0]        event_l0_hit,
  input  logic [1:0]        event_l1_hit,
  input  logic [1:0]        event_miss,
  input  logic [1:0]        event_merge,
  input  logic [1:0]        event_fill,
  input  logic [1:0]        event_parity,
  input  logic              event_invalidation
);

  assign ack_level = '0;
  assign rdata = '0;
  assign l0_enable = '0;
  assign filter_enable = '0;
  assign l1_enable = '0;
  assign inject_parity = '0;
  assign l0_readback_index = '0;
  assign l1_readback_start = '0;
  assign l1_readback_macro = '0;
  assign l1_readback_set = '0;

endmodule
