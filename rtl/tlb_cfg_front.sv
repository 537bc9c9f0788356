// ----------------------------------------------------------------------------
// tlb_cfg_front.sv  Register port front end on cfg_clk
// ----------------------------------------------------------------------------
module tlb_cfg_front
  import kildare_tlb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic        core_rst_n,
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

  // --------------------------------------------------------------------------
  // Request pins
  // --------------------------------------------------------------------------
  logic request_pin;
  logic capture;
  logic field_clk;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n)
      request_pin <= 1'b0;
    else
      request_pin <= cfg_req;
  end

  assign capture = cfg_req & ~request_pin;

  // Held fields, loaded once as a request rises
  tlb_clock_gate u_field_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .scan_enable (scan_enable),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    write_held <= cfg_write;
    addr_held  <= cfg_addr;
    wdata_held <= cfg_wdata;
  end

  // --------------------------------------------------------------------------
  // Core reset seen on cfg_clk
  // --------------------------------------------------------------------------
  // The core reset pin, asserted here at once and released on the second
  // cfg_clk edge after the pin, which is after the core's own release. While
  // it is seen, the request level is held low, the acknowledge synchronizer
  // is cleared and cfg_ack is held low at the port. An access in progress
  // thus stays pending across a core reset and, if cfg_req is still high at
  // the release, is passed to the core again; an access already ended by the
  // requester is not, since its request pin has fallen by the release.
  logic core_up;

  tlb_reset_sync u_core_reset (
    .clk           (cfg_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_up)
  );

  // --------------------------------------------------------------------------
  // Acknowledge crossing
  // --------------------------------------------------------------------------
  logic ack_sync;
  logic ack_q;

  // The synchronizer stays out of the cfg reset, so that right after a reset
  // it still shows an acknowledge that the core has not dropped yet. The core
  // reset clears it, since the core clears its acknowledge level then.
  tlb_sync u_ack_sync (
    .clk       (cfg_clk),
    .reset_n   (core_up),
    .test_mode (test_mode),
    .async_in  (ack_level),
    .sync_out  (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------------------
  // A request is passed on only once the previous acknowledge is seen low,
  // and cfg_ack falls only after the request has fallen. Without these rules
  // an acknowledge left from before a reset could answer the next request:
  // the core serves again a request still high as its reset ends, and after
  // a cfg reset the core can still be acknowledging the abandoned access.
  always_ff @(posedge cfg_clk) begin
    if (!reset_n || !core_up)
      req_level <= 1'b0;
    else
      req_level <= request_pin & (req_level | ~ack_sync);
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n || !core_up)
      ack_q <= 1'b0;
    else if (req_level)
      ack_q <= ack_q | ack_sync;
    else
      ack_q <= ack_q & ack_sync;
  end

  assign cfg_ack = ack_q & core_up;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic ack_rise;
  logic rdata_clk;

  assign ack_rise = req_level & ack_sync & ~ack_q;

  tlb_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (ack_rise),
    .scan_enable (scan_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= core_rdata;
  end

endmodule
