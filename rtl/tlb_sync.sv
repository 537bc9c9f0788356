// ----------------------------------------------------------------------------
// tlb_sync.sv  Two-flop level synchronizer with test bypass
// ----------------------------------------------------------------------------
module tlb_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= async_in;
      second_stage <= first_stage;
    end
  end

  // In test mode the crossing is taken straight, so that capture sees the
  // source register and no synchronizer stage is needed on a scan path.
  assign sync_out = test_mode ? async_in : second_stage;

endmodule
