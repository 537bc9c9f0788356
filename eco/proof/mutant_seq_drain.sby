# ----------------------------------------------------------------------------
# mutant_seq_drain.sby  Proof tasks of eco/proof/run.sh
# ----------------------------------------------------------------------------
# run.sh copies this file, the formal top and the patched RTL into a folder
# of its own, with the copy under test as tlb_l1_issue_mutant.sv.
#   prove   every output of the two copies equal, by k-induction
#   nohold  the same without the MMU's hold rule
[tasks]
prove
nohold

[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang kildare_tlb_pkg.sv tlb_clock_gate.sv asap7_clock_gate_model.v tlb_l1_issue.sv tlb_l1_issue_mutant.sv tlb_l1_select.sv mutant_proof_clock.sv mutant_seq_drain.sv --top mutant_seq_drain_proof
nohold: read_slang -D MUTANT_PROOF_NO_HOLD kildare_tlb_pkg.sv tlb_clock_gate.sv asap7_clock_gate_model.v tlb_l1_issue.sv tlb_l1_issue_mutant.sv tlb_l1_select.sv mutant_proof_clock.sv mutant_seq_drain.sv --top mutant_seq_drain_proof
read_verilog -formal -overwrite mutant_proof_clock.v
prep -top mutant_seq_drain_proof

[files]
kildare_tlb_pkg.sv
tlb_clock_gate.sv
asap7_clock_gate_model.v
tlb_l1_issue.sv
tlb_l1_issue_mutant.sv
tlb_l1_select.sv
mutant_proof_clock.sv
mutant_proof_clock.v
mutant_seq_drain.sv
