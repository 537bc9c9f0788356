// ----------------------------------------------------------------------------
// reset_outputs_tb.sv  Outputs at a core reset, on a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_outputs_tb;

  // ---------------------------------------------------------------- clocks
  reg clk     = 1'b0;
  reg cfg_clk = 1'b0;

  always #0.53333 clk = ~clk;
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------- block
  reg rst_n     = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg test_mode = 1'b0;

  wire        lsu_req_ready, tex_req_ready, mmu_fill_ready, mmu_inv_ready;
  wire        lsu_rsp_valid, tex_rsp_valid, mmu_req_valid, cfg_ack;
  wire [39:0] lsu_rsp_pa, tex_rsp_pa;
  wire [2:0]  lsu_rsp_fault, tex_rsp_fault;
  wire [4:0]  lsu_rsp_warp, tex_rsp_warp;
  wire [35:0] mmu_req_vpn;
  wire [3:0]  mmu_req_ctx;
  wire [1:0]  mmu_req_port;
  wire [31:0] cfg_rdata;
  wire [7:0]  scan_out;

  kildare_tlb dut (
    .clk (clk), .rst_n (rst_n),
    .lsu_req_valid (1'b0), .lsu_req_ready (lsu_req_ready), .lsu_req_va (48'h0),
    .lsu_req_warp (5'h0), .lsu_req_ctx (4'h0),
    .lsu_rsp_valid (lsu_rsp_valid), .lsu_rsp_pa (lsu_rsp_pa), .lsu_rsp_fault (lsu_rsp_fault),
    .lsu_rsp_warp (lsu_rsp_warp),
    .tex_req_valid (1'b0), .tex_req_ready (tex_req_ready), .tex_req_va (48'h0),
    .tex_req_warp (5'h0), .tex_req_ctx (4'h0),
    .tex_rsp_valid (tex_rsp_valid), .tex_rsp_pa (tex_rsp_pa), .tex_rsp_fault (tex_rsp_fault),
    .tex_rsp_warp (tex_rsp_warp),
    .mmu_req_valid (mmu_req_valid), .mmu_req_ready (1'b1), .mmu_req_vpn (mmu_req_vpn),
    .mmu_req_ctx (mmu_req_ctx), .mmu_req_port (mmu_req_port),
    .mmu_fill_valid (1'b0), .mmu_fill_ready (mmu_fill_ready), .mmu_fill_vpn (36'h0),
    .mmu_fill_ctx (4'h0), .mmu_fill_ppn (28'h0), .mmu_fill_size (2'h0), .mmu_fill_perm (3'h0),
    .mmu_fill_status (2'h0),
    .mmu_inv_valid (1'b0), .mmu_inv_ready (mmu_inv_ready), .mmu_inv_scope (2'h0),
    .mmu_inv_ctx (4'h0), .mmu_inv_vpn (36'h0),
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n), .cfg_req (1'b0), .cfg_ack (cfg_ack),
    .cfg_write (1'b0), .cfg_addr (8'h0), .cfg_wdata (32'h0), .cfg_rdata (cfg_rdata),
    .scan_enable (1'b0), .scan_in (8'h0), .scan_out (scan_out), .test_mode (test_mode)
  );

  // ---------------------------------------------------------------- checks
  integer errors = 0;

  function automatic [8*64-1:0] high_outputs;
    input dummy;
    begin
      high_outputs = "";
      if (lsu_req_ready !== 1'b0)  high_outputs = {high_outputs, " lsu_req_ready"};
      if (tex_req_ready !== 1'b0)  high_outputs = {high_outputs, " tex_req_ready"};
      if (mmu_fill_ready !== 1'b0) high_outputs = {high_outputs, " mmu_fill_ready"};
      if (mmu_inv_ready !== 1'b0)  high_outputs = {high_outputs, " mmu_inv_ready"};
      if (lsu_rsp_valid !== 1'b0)  high_outputs = {high_outputs, " lsu_rsp_valid"};
      if (tex_rsp_valid !== 1'b0)  high_outputs = {high_outputs, " tex_rsp_valid"};
      if (mmu_req_valid !== 1'b0)  high_outputs = {high_outputs, " mmu_req_valid"};
    end
  endfunction

  task automatic wait_ready;
    integer cycles;
    begin
      cycles = 0;
      while ((lsu_req_ready !== 1'b1 || tex_req_ready !== 1'b1 || mmu_fill_ready !== 1'b1)
             && cycles < 5000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (cycles >= 5000) begin
        $display("RESET FAIL ready outputs not high 5000 cycles after the release");
        errors = errors + 1;
      end
    end
  endtask

  // A core reset at a falling clk edge, with the outputs read 1 ps later
  task automatic core_reset(input mode);
    reg [8*64-1:0] high;
    begin
      @(negedge clk);
      test_mode = mode;
      @(negedge clk);
      rst_n = 1'b0;
      #0.001;
      high = high_outputs(1'b0);
      if (high != "") begin
        $display("RESET FAIL test_mode %0d: outputs high 1 ps after rst_n fell:%0s", mode, high);
        errors = errors + 1;
      end else
        $display("reset outputs: test_mode %0d, every ready and valid output low 1 ps after rst_n fell", mode);
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      test_mode = 1'b0;
      wait_ready;
    end
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    repeat (12) @(posedge clk);
    #0.3;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    wait_ready;
    core_reset(1'b0);
    core_reset(1'b1);
    if (errors == 0)
      $display("RESET PASS");
    $finish;
  end

endmodule
