// ----------------------------------------------------------------------------
// tlb_l1_select.sv  L1 size priority, way select and response
// ----------------------------------------------------------------------------
module tlb_l1_select
  import kildare_tlb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_enable,
  input  l1_op_t                      op_p1,
  input  logic [WAYS-1:0]             way_hit,
  input  logic [WAYS-1:0]             way_parity_error,
  input  logic [WAYS-1:0]             way_entry_valid,
  input  logic [WAYS-1:0]             way_inv_match,
  input  logic [WAYS-1:0][PPN_W-1:0]  way_ppn,
  input  logic [WAYS-1:0][PERM_W-1:0] way_perm,
  input  logic [MACROS-1:0][63:0]     macro_read,
  output l1_op_t                      op_p2,
  output logic [1:0]                  rsp_valid,
  output logic [PA_W-1:0]             rsp_pa,
  output logic [FAULT_W-1:0]          rsp_fault,
  output logic [WARP_W-1:0]           rsp_warp,
  output logic                        p2_hit,
  output logic                        p2_parity,
  output logic [1:0]                  p2_size,
  output logic [PPN_W-1:0]            p2_ppn,
  output logic [PERM_W-1:0]           p2_perm,
  output logic [WAYS-1:0]             p2_valid_bits,
  output logic                        inv_match_valid,
  output logic [WAYS-1:0]             inv_match,
  output logic                        readback_done,
  output logic [63:0]                 readback_word,
  output logic [1:0]                  event_l1_hit,
  output logic [1:0]                  event_parity
);

  assign op_p2 = '0;
  assign rsp_valid = '0;
  assign rsp_pa = '0;
  assign rsp_fault = '0;
  assign rsp_warp = '0;
  assign p2_hit = '0;
  assign p2_parity = '0;
  assign p2_size = '0;
  assign p2_ppn = '0;
  assign p2_perm = '0;
  assign p2_valid_bits = '0;
  assign inv_match_valid = '0;
  assign inv_match = '0;
  assign readback_done = '0;
  assign readback_word = '0;
  assign event_l1_hit = '0;
  assign event_parity = '0;

endmodule
