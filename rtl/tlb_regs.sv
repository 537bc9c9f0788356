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
  // Registers are at most 12 bits wide.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       wdata_held,
  // verilator lint_on UNUSEDSIGNAL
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

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CTRL      = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_INJECT    = 8'h03;
  localparam logic [7:0]  ADDR_L0_SELECT = 8'h04;
  localparam logic [7:0]  ADDR_L0_DATA0  = 8'h05;
  localparam logic [7:0]  ADDR_L0_DATA1  = 8'h06;
  localparam logic [7:0]  ADDR_L0_DATA2  = 8'h07;
  localparam logic [7:0]  ADDR_L1_SELECT = 8'h08;
  localparam logic [7:0]  ADDR_L1_STATUS = 8'h09;
  localparam logic [7:0]  ADDR_L1_DATA0  = 8'h0A;
  localparam logic [7:0]  ADDR_L1_DATA1  = 8'h0B;
  localparam logic [7:0]  ADDR_LSU_COUNT = 8'h10;
  localparam logic [7:0]  ADDR_TEX_COUNT = 8'h20;

  localparam logic [31:0] ID_VALUE       = 32'h4B54_4C42;
  localparam logic [3:0]  CTRL_RESET     = 4'hF;
  localparam int          EVENTS         = 9;

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  logic request_sync;
  logic access;
  logic write_access;

  tlb_sync u_request_sync (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .async_in  (req_level),
    .sync_out  (request_sync)
  );

  // The acknowledge is the synchronized request one cycle later. Each request
  // is served once, in the cycle in which the two differ, and a request that
  // falls before it is synchronized is never served.
  always_ff @(posedge clk) begin
    if (!reset_n)
      ack_level <= 1'b0;
    else
      ack_level <= request_sync;
  end

  assign access       = request_sync & ~ack_level;
  assign write_access = access & write_held;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  logic write_ctrl;
  logic write_inject;
  logic write_l0_select;
  logic write_l1_select;

  assign write_ctrl      = write_access & (addr_held == ADDR_CTRL);
  assign write_inject    = write_access & (addr_held == ADDR_INJECT);
  assign write_l0_select = write_access & (addr_held == ADDR_L0_SELECT);
  assign write_l1_select = write_access & (addr_held == ADDR_L1_SELECT);

  // --------------------------------------------------------------------------
  // Control and injection
  // --------------------------------------------------------------------------
  logic [3:0] control;
  logic       count_enable;

  always_ff @(posedge clk) begin
    if (!reset_n)
      control <= CTRL_RESET;
    else if (write_ctrl)
      control <= wdata_held[3:0];
  end

  assign l0_enable     = control[0];
  assign filter_enable = control[1];
  assign l1_enable     = control[2];
  assign count_enable  = control[3];

  // A write in the cycle of a use arms a new injection
  always_ff @(posedge clk) begin
    if (!reset_n)
      inject_parity <= 1'b0;
    else if (write_inject)
      inject_parity <= wdata_held[0];
    else if (inject_used)
      inject_parity <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // L0 readback
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n)
      l0_readback_index <= '0;
    else if (write_l0_select)
      l0_readback_index <= wdata_held[4:0];
  end

  // --------------------------------------------------------------------------
  // L1 readback
  // --------------------------------------------------------------------------
  logic        l1_status;
  logic        l1_data_clk;
  logic [63:0] l1_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1_readback_set   <= '0;
      l1_readback_macro <= '0;
    end else if (write_l1_select) begin
      l1_readback_set   <= wdata_held[7:0];
      l1_readback_macro <= wdata_held[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      l1_readback_start <= 1'b0;
    else
      l1_readback_start <= write_l1_select;
  end

  // A start clears the done bit even when an older readback ends with it
  always_ff @(posedge clk) begin
    if (!reset_n)
      l1_status <= 1'b0;
    else if (l1_readback_start)
      l1_status <= 1'b0;
    else if (l1_readback_done)
      l1_status <= 1'b1;
  end

  // Readback word, without reset: it reads as zero until the done bit is set
  tlb_clock_gate u_l1_data_gate (
    .clk         (clk),
    .enable      (l1_readback_done),
    .scan_enable (scan_enable),
    .gated_clk   (l1_data_clk)
  );

  always_ff @(posedge l1_data_clk) begin
    l1_data <= l1_readback_word;
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic [1:0][EVENTS-1:0] events;
  logic [1:0][EVENTS-1:0] counter_select;
  logic [1:0][EVENTS-1:0] counter_clear;
  logic [1:0][EVENTS-1:0] counter_step;
  logic [31:0]            counter_read [2 * EVENTS];
  logic                   counter_gate_enable;
  logic                   counter_clk;

  assign counter_clear = {2 * EVENTS{write_access}} & counter_select;
  assign counter_step  = {2 * EVENTS{count_enable}} & events;

  // The gate opens on every register access rather than on counter writes
  // alone, so that no field from cfg_clk reaches the gate's latch.
  assign counter_gate_enable = (count_enable & (|events)) | access | ~reset_n;

  tlb_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (counter_clk)
  );

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam logic [7:0] BASE = (port == 0) ? ADDR_LSU_COUNT : ADDR_TEX_COUNT;

    // Events in register order
    assign events[port] = {event_parity[port],
                           event_invalidation,
                           event_fill[port],
                           event_merge[port],
                           event_miss[port],
                           event_l1_hit[port],
                           event_l0_hit[port],
                           event_filter_hit[port],
                           event_lookup[port]};

    for (genvar index = 0; index < EVENTS; index++) begin : g_counter
      logic [31:0] count;

      assign counter_select[port][index] = (addr_held == BASE + 8'(index));

      always_ff @(posedge counter_clk) begin
        if (!reset_n || counter_clear[port][index])
          count <= '0;
        else
          count <= count + 32'(counter_step[port][index]);
      end

      assign counter_read[port * EVENTS + index] = {32{counter_select[port][index]}} & count;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] register_word;
  logic [31:0] counter_word;
  logic        rdata_clk;

  // An invalid L0 entry and an unfinished readback read as zero
  always_comb begin
    register_word = '0;
    case (addr_held)
      ADDR_ID:        register_word = ID_VALUE;
      ADDR_CTRL:      register_word = {28'b0, control};
      ADDR_STATUS:    register_word = {19'b0, mq_occupancy, 6'b0, inv_busy, walk_done};
      ADDR_INJECT:    register_word = {31'b0, inject_parity};
      ADDR_L0_SELECT: register_word = {27'b0, l0_readback_index};
      ADDR_L0_DATA0:  register_word = {32{l0_readback_valid}} & {l0_readback_valid,
                                                                 l0_readback_perm,
                                                                 l0_readback_ppn};
      ADDR_L0_DATA1:  register_word = {32{l0_readback_valid}} & l0_readback_vpn[31:0];
      ADDR_L0_DATA2:  register_word = {32{l0_readback_valid}} & {21'b0,
                                                                 l0_readback_nru,
                                                                 l0_readback_size,
                                                                 l0_readback_ctx,
                                                                 l0_readback_vpn[35:32]};
      ADDR_L1_SELECT: register_word = {20'b0, l1_readback_macro, l1_readback_set};
      ADDR_L1_STATUS: register_word = {31'b0, l1_status};
      ADDR_L1_DATA0:  register_word = {32{l1_status}} & l1_data[31:0];
      ADDR_L1_DATA1:  register_word = {32{l1_status}} & l1_data[63:32];
      default:        register_word = '0;
    endcase
  end

  always_comb begin
    counter_word = '0;
    for (int index = 0; index < 2 * EVENTS; index++)
      counter_word = counter_word | counter_read[index];
  end

  // Read word, without reset: it is sampled only behind ack_level
  tlb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .scan_enable (scan_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= register_word | counter_word;
  end

endmodule
