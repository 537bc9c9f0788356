// ----------------------------------------------------------------------------
// tlb_cfg_front.sv  Register port front end on cfg_clk
// ----------------------------------------------------------------------------
module tlb_cfg_front
  import kildare_tlb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        write_held,
  output logic [7:0]  addr_held,
  output logic [31:0] wdata_held,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  assign cfg_ack = '0;
  assign cfg_rdata = '0;
  assign req_level = '0;
  assign write_held = '0;
  assign addr_held = '0;
  assign wdata_held = '0;

endmodule
