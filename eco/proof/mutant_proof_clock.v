// ----------------------------------------------------------------------------
// mutant_proof_clock.v  Clock source of the formal proof
// ----------------------------------------------------------------------------
// clk starts low and toggles at every step of the proof's global clock, so
// that each clock cycle of the design is two steps.
module mutant_proof_clock (
  output reg clk
);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
