// ----------------------------------------------------------------------------
// mutant_proof_clock.sv  Declaration of the proof's clock source
// ----------------------------------------------------------------------------
// The formal top reads this empty declaration; eco/proof/mutant_proof_clock.v,
// read after it by Yosys's own Verilog front end, replaces it with a body on
// the global clock of the proof, which that front end alone can express.
(* blackbox *)
module mutant_proof_clock (
  output logic clk
);
endmodule
