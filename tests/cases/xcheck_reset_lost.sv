// ----------------------------------------------------------------------------
// xcheck_reset_lost.sv  Reset synchronizer without its asynchronous clear
// ----------------------------------------------------------------------------
// The stages load 1 from the first edge and are never cleared, so neither
// domain sees its reset, and every register without a value stays unknown.
module tlb_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= 1'b1;
    second_stage <= first_stage;
  end

  assign reset_n = test_mode ? async_reset_n : second_stage;

endmodule
