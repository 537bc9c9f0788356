// ----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state check of the control outputs
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  // ---------------------------------------------------------------- clocks
  reg clk     = 1'b0;
  reg cfg_clk = 1'b0;

  always #0.53333 clk = ~clk;
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------- inputs
  reg         rst_n           = 1'b0;
  reg         cfg_rst_n       = 1'b0;
  reg         lsu_req_valid   = 1'b0;
  reg  [47:0] lsu_req_va      = 48'h0;
  reg  [4:0]  lsu_req_warp    = 5'h0;
  reg  [3:0]  lsu_req_ctx     = 4'h0;
  reg         tex_req_valid   = 1'b0;
  reg  [47:0] tex_req_va      = 48'h0;
  reg  [4:0]  tex_req_warp    = 5'h0;
  reg  [3:0]  tex_req_ctx     = 4'h0;
  reg         mmu_req_ready   = 1'b1;
  reg         mmu_fill_valid  = 1'b0;
  reg  [35:0] mmu_fill_vpn    = 36'h0;
  reg  [3:0]  mmu_fill_ctx    = 4'h0;
  reg  [27:0] mmu_fill_ppn    = 28'h0;
  reg  [1:0]  mmu_fill_size   = 2'h0;
  reg  [2:0]  mmu_fill_perm   = 3'h0;
  reg  [1:0]  mmu_fill_status = 2'h0;
  reg         mmu_inv_valid   = 1'b0;
  reg  [1:0]  mmu_inv_scope   = 2'h0;
  reg  [3:0]  mmu_inv_ctx     = 4'h0;
  reg  [35:0] mmu_inv_vpn     = 36'h0;
  reg         cfg_req         = 1'b0;
  reg         cfg_write       = 1'b0;
  reg  [7:0]  cfg_addr        = 8'h0;
  reg  [31:0] cfg_wdata       = 32'h0;

  // ---------------------------------------------------------------- outputs
  wire        lsu_req_ready, lsu_rsp_valid;
  wire [39:0] lsu_rsp_pa;
  wire [2:0]  lsu_rsp_fault;
  wire [4:0]  lsu_rsp_warp;
  wire        tex_req_ready, tex_rsp_valid;
  wire [39:0] tex_rsp_pa;
  wire [2:0]  tex_rsp_fault;
  wire [4:0]  tex_rsp_warp;
  wire        mmu_req_valid, mmu_fill_ready, mmu_inv_ready, cfg_ack;
  wire [35:0] mmu_req_vpn;
  wire [3:0]  mmu_req_ctx;
  wire [1:0]  mmu_req_port;
  wire [31:0] cfg_rdata;
  wire [7:0]  scan_out;

  kildare_tlb dut (
    .clk (clk), .rst_n (rst_n),
    .lsu_req_valid (lsu_req_valid), .lsu_req_ready (lsu_req_ready), .lsu_req_va (lsu_req_va),
    .lsu_req_warp (lsu_req_warp), .lsu_req_ctx (lsu_req_ctx), .lsu_rsp_valid (lsu_rsp_valid),
    .lsu_rsp_pa (lsu_rsp_pa), .lsu_rsp_fault (lsu_rsp_fault), .lsu_rsp_warp (lsu_rsp_warp),
    .tex_req_valid (tex_req_valid), .tex_req_ready (tex_req_ready), .tex_req_va (tex_req_va),
    .tex_req_warp (tex_req_warp), .tex_req_ctx (tex_req_ctx), .tex_rsp_valid (tex_rsp_valid),
    .tex_rsp_pa (tex_rsp_pa), .tex_rsp_fault (tex_rsp_fault), .tex_rsp_warp (tex_rsp_warp),
    .mmu_req_valid (mmu_req_valid), .mmu_req_ready (mmu_req_ready), .mmu_req_vpn (mmu_req_vpn),
    .mmu_req_ctx (mmu_req_ctx), .mmu_req_port (mmu_req_port),
    .mmu_fill_valid (mmu_fill_valid), .mmu_fill_ready (mmu_fill_ready), .mmu_fill_vpn (mmu_fill_vpn),
    .mmu_fill_ctx (mmu_fill_ctx), .mmu_fill_ppn (mmu_fill_ppn), .mmu_fill_size (mmu_fill_size),
    .mmu_fill_perm (mmu_fill_perm), .mmu_fill_status (mmu_fill_status),
    .mmu_inv_valid (mmu_inv_valid), .mmu_inv_ready (mmu_inv_ready), .mmu_inv_scope (mmu_inv_scope),
    .mmu_inv_ctx (mmu_inv_ctx), .mmu_inv_vpn (mmu_inv_vpn),
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n), .cfg_req (cfg_req), .cfg_ack (cfg_ack),
    .cfg_write (cfg_write), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata), .cfg_rdata (cfg_rdata),
    .scan_enable (1'b0), .scan_in (8'h0), .scan_out (scan_out), .test_mode (1'b0)
  );

  // ---------------------------------------------------------------- control outputs
  // Sampled on every falling edge of clk from the fourth edge in reset on.
  localparam int CONTROLS = 8;
  wire [CONTROLS-1:0] controls = {lsu_req_ready, lsu_rsp_valid, tex_req_ready, tex_rsp_valid,
                                  mmu_req_valid, mmu_fill_ready, mmu_inv_ready, cfg_ack};
  reg  [8*16-1:0] names [CONTROLS];
  initial begin
    names[7] = "lsu_req_ready";  names[6] = "lsu_rsp_valid";
    names[5] = "tex_req_ready";  names[4] = "tex_rsp_valid";
    names[3] = "mmu_req_valid";  names[2] = "mmu_fill_ready";
    names[1] = "mmu_inv_ready";  names[0] = "cfg_ack";
  end

  reg          checking = 1'b0;
  integer      unknown_cycles [CONTROLS];
  real         first_unknown  [CONTROLS];
  integer      samples        = 0;
  integer      lsu_responses  = 0;
  integer      tex_responses  = 0;
  integer      fills          = 0;

  initial
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = -1.0;
    end

  always @(negedge clk)
    if (checking) begin
      samples = samples + 1;
      for (int i = 0; i < CONTROLS; i++)
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown_cycles[i] == 0)
            first_unknown[i] = $realtime;
          unknown_cycles[i] = unknown_cycles[i] + 1;
        end
      if (lsu_rsp_valid === 1'b1) lsu_responses = lsu_responses + 1;
      if (tex_rsp_valid === 1'b1) tex_responses = tex_responses + 1;
    end

  // ---------------------------------------------------------------- MMU
  // Requests are answered in order, one fill each, 4 KB pages mapped to
  // frame vpn ^ 0x5a5, read and write allowed.
  reg [39:0] pending [0:15];
  integer    pending_in  = 0;
  integer    pending_out = 0;

  always @(posedge clk)
    if (mmu_req_valid === 1'b1 && mmu_req_ready) begin
      pending[pending_in % 16] <= {mmu_req_ctx, mmu_req_vpn};
      pending_in <= pending_in + 1;
    end

  initial begin
    forever begin
      @(negedge clk);
      if (pending_out < pending_in) begin
        repeat (12) @(negedge clk);
        mmu_fill_ctx    = pending[pending_out % 16][39:36];
        mmu_fill_vpn    = pending[pending_out % 16][35:0];
        mmu_fill_ppn    = pending[pending_out % 16][27:0] ^ 28'h5a5;
        mmu_fill_size   = 2'd0;
        mmu_fill_perm   = 3'b011;
        mmu_fill_status = 2'd0;
        mmu_fill_valid  = 1'b1;
        @(posedge clk);
        while (mmu_fill_ready !== 1'b1)
          @(posedge clk);
        @(negedge clk);
        mmu_fill_valid = 1'b0;
        pending_out    = pending_out + 1;
        fills          = fills + 1;
      end
    end
  end

  // ---------------------------------------------------------------- traffic
  task automatic request(input bit tex, input [4:0] warp, input [47:0] va);
    integer waited;
    @(negedge clk);
    if (tex) begin
      tex_req_valid = 1'b1; tex_req_warp = warp; tex_req_ctx = 4'd3; tex_req_va = va;
    end else begin
      lsu_req_valid = 1'b1; lsu_req_warp = warp; lsu_req_ctx = 4'd3; lsu_req_va = va;
    end
    waited = 0;
    @(posedge clk);
    while ((tex ? tex_req_ready : lsu_req_ready) !== 1'b1 && waited < 1000) begin
      waited = waited + 1;
      @(posedge clk);
    end
    @(negedge clk);
    lsu_req_valid = 1'b0;
    tex_req_valid = 1'b0;
  endtask

  task automatic register_read(input [7:0] address);
    integer waited;
    @(negedge cfg_clk);
    cfg_addr  = address;
    cfg_write = 1'b0;
    cfg_req   = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 100) begin
      waited = waited + 1;
      @(negedge cfg_clk);
    end
    $display("register 0x%02h reads 0x%08h", address, cfg_rdata);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 100) begin
      waited = waited + 1;
      @(negedge cfg_clk);
    end
  endtask

  initial begin
    // reset, then idle through the reset walk
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (12) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (400) @(negedge clk);

    // a few misses, hits and a register read
    fork
      begin
        request(1'b0, 5'd1, 48'h0000_1234_5678);
        request(1'b0, 5'd2, 48'h0000_1234_5abc);
      end
      begin
        request(1'b1, 5'd4, 48'h0000_0abc_d000);
        request(1'b1, 5'd5, 48'h0000_1234_5000);
      end
      register_read(8'h00);
    join
    repeat (100) @(negedge clk);

    // a page invalidation held until it completes
    @(negedge clk);
    mmu_inv_scope = 2'd0;
    mmu_inv_ctx   = 4'd3;
    mmu_inv_vpn   = 36'h0_0123_45;
    mmu_inv_valid = 1'b1;
    begin : wait_invalidation
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(posedge clk);
        if (mmu_inv_ready === 1'b1)
          disable wait_invalidation;
      end
    end
    @(negedge clk);
    mmu_inv_valid = 1'b0;
    request(1'b0, 5'd1, 48'h0000_1234_5678);
    repeat (60) @(negedge clk);

    // ---------------------------------------------------------------- result
    $display("# output           unknown cycles  first unknown (ns)");
    for (int i = CONTROLS - 1; i >= 0; i--)
      if (unknown_cycles[i] == 0)
        $display("  %-16s %14d  %18s", names[i], 0, "-");
      else
        $display("  %-16s %14d  %18.3f", names[i], unknown_cycles[i], first_unknown[i]);
    $display("%0d samples, %0d lsu and %0d tex responses, %0d fills",
             samples, lsu_responses, tex_responses, fills);
    begin : verdict
      integer unknown;
      unknown = 0;
      for (int i = 0; i < CONTROLS; i++)
        unknown = unknown + unknown_cycles[i];
      if (unknown != 0)
        $display("XCHECK FAIL unknown control outputs");
      else if (lsu_responses < 3 || tex_responses < 2 || fills < 1)
        $display("XCHECK FAIL the traffic was not answered");
      else
        $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
