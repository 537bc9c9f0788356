// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift patterns through every stitched scan chain
// ----------------------------------------------------------------------------
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS  = 8;
  localparam int PATTERN = 256;

  // ---------------------------------------------------------------- clocks
  // Both clocks run at the 100 MHz shift rate. cfg_clk is offset from clk by
  // +skew_ps, so that a run with cfg_clk early shows whether the lockup latch
  // holds the last cfg_clk stage for the first clk stage.
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  int   skew_ps = 0;

  initial forever #5.0 clk = ~clk;

  initial begin
    void'($value$plusargs("skew_ps=%d", skew_ps));
    #(((skew_ps + 10000) % 10000) / 1000.0);
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------- netlist
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  kildare_tlb dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (1'b1),
    .cfg_req         (1'b0),
    .cfg_ack         (),
    .cfg_write       (1'b0),
    .cfg_addr        ('0),
    .cfg_wdata       ('0),
    .cfg_rdata       (),
    .lsu_req_valid   (1'b0),
    .lsu_req_ready   (),
    .lsu_req_va      ('0),
    .lsu_req_warp    ('0),
    .lsu_req_ctx     ('0),
    .lsu_rsp_valid   (),
    .lsu_rsp_pa      (),
    .lsu_rsp_fault   (),
    .lsu_rsp_warp    (),
    .tex_req_valid   (1'b0),
    .tex_req_ready   (),
    .tex_req_va      ('0),
    .tex_req_warp    ('0),
    .tex_req_ctx     ('0),
    .tex_rsp_valid   (),
    .tex_rsp_pa      (),
    .tex_rsp_fault   (),
    .tex_rsp_warp    (),
    .mmu_req_valid   (),
    .mmu_req_ready   (1'b0),
    .mmu_req_vpn     (),
    .mmu_req_ctx     (),
    .mmu_req_port    (),
    .mmu_fill_valid  (1'b0),
    .mmu_fill_ready  (),
    .mmu_fill_vpn    ('0),
    .mmu_fill_ctx    ('0),
    .mmu_fill_ppn    ('0),
    .mmu_fill_size   ('0),
    .mmu_fill_perm   ('0),
    .mmu_fill_status ('0),
    .mmu_inv_valid   (1'b0),
    .mmu_inv_ready   (),
    .mmu_inv_scope   ('0),
    .mmu_inv_ctx     ('0),
    .mmu_inv_vpn     ('0),
    .scan_enable     (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (1'b1)
  );

  // ---------------------------------------------------------------- expected chains
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "chain %0d has no +length or +invert", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ---------------------------------------------------------------- shift
  // A bit driven at one falling edge of clk is seen on scan_out at the falling
  // edge that lies one chain length later. The pattern starts with a 1 after
  // a flush with zeros, so its first change on scan_out gives the length.
  logic [PATTERN-1:0] pattern [CHAINS];
  logic               seen    [CHAINS][];
  int                 cycles;
  int                 failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom(chain + 1), $urandom, $urandom, $urandom,
                        $urandom, $urandom, $urandom, $urandom};
      pattern[chain][0] = 1'b1;
    end
    #1;
    cycles = 2 * longest + PATTERN + 16;
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain] = new[cycles];

    repeat (longest + 8)
      @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] <= cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    // ---------------------------------------------------------------- compare
    $display("# chain  length  measured  inverted  measured  pattern errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured_length = -1;
      automatic int measured_invert = seen[chain][0];
      automatic int errors          = 0;
      for (int cycle = 0; cycle < cycles; cycle++)
        if (seen[chain][cycle] != measured_invert[0]) begin
          measured_length = cycle;
          break;
        end
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        automatic int cycle = bit_index + length[chain];
        if (cycle >= cycles || seen[chain][cycle] != (pattern[chain][bit_index] ^ invert[chain][0]))
          errors++;
      end
      if (measured_length != length[chain] || measured_invert != invert[chain] || errors != 0)
        failures++;
      $display("  %5d  %6d  %8d  %8d  %8d  %14d  %s", chain, length[chain], measured_length,
               invert[chain], measured_invert, errors,
               (measured_length == length[chain] && measured_invert == invert[chain] && errors == 0)
                 ? "pass" : "MISS");
    end

    $display("cfg_clk offset %0d ps, %0d-bit pattern per chain", skew_ps, PATTERN);
    if (failures != 0)
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
