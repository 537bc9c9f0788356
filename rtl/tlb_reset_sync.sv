// ----------------------------------------------------------------------------
// tlb_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module tlb_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The reset pin drives the domain directly in test mode, so the tester
  // controls it and the two stages stay out of the scan chains.
  assign reset_n = test_mode ? async_reset_n : second_stage;

endmodule
