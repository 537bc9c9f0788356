#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Formal proof that the ECO level's surviving control mutant is
#         equivalent to the patched RTL
# ----------------------------------------------------------------------------
# Usage: eco/proof/run.sh [OUT]        (OUT defaults to build/eco_proof)
#
# signoff's mutants check on the ECO level leaves one control mutant alive:
# in tlb_l1_issue.sv, '!seq_drain' stuck at 1 in the logic of idle_clear.
# This script builds the patched sources (make eco_src), writes that mutant
# and a second, known-bad one as copies of the issue unit, and runs the
# proof of mutant_seq_drain.sby on each (mutant_seq_drain.sv describes it):
#   mutant  task prove   must pass: the mutant equals the RTL at every output
#   mutant  task nohold  must not pass: without the MMU's hold rule it does
#                        not (an undecided induction counts as not passing)
#   bad     task prove   must fail with a counterexample: idle_or_clear read
#                        from seq_sweep instead of seq_idle
# It prints one line per run and exits with status 1 unless all three end
# as expected. A run that ends in error or time-out counts as not passing.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/eco_proof}
proof=eco/proof
src=build/eco/src

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" >/dev/null || { echo "eco_proof: '$tool' is not installed" >&2; exit 1; }
done

make --no-print-directory eco_src

# copy NAME FROM TO: the issue unit with the one line FROM replaced by TO,
# renamed tlb_l1_issue_mutant, in folder $out/NAME.
copy() {
  local name=$1 from=$2 to=$3 dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$src"/rtl/kildare_tlb_pkg.sv "$src"/rtl/tlb_clock_gate.sv "$src"/rtl/tlb_l1_issue.sv \
     "$src"/rtl/tlb_l1_select.sv "$src"/tb/cells/asap7_clock_gate_model.v \
     "$proof"/mutant_seq_drain.sv "$proof"/mutant_proof_clock.sv "$proof"/mutant_proof_clock.v \
     "$proof"/mutant_seq_drain.sby "$dir"/
  if [ "$(grep -cxF -- "$from" "$dir"/tlb_l1_issue.sv)" != 1 ] \
     || [ "$(grep -cx 'module tlb_l1_issue' "$dir"/tlb_l1_issue.sv)" != 1 ]; then
    echo "eco_proof: the line '$from' or the module line is not found once in tlb_l1_issue.sv" >&2
    exit 1
  fi
  FROM=$from TO=$to awk '
    $0 == ENVIRON["FROM"]          { print ENVIRON["TO"]; next }
    $0 == "module tlb_l1_issue"    { print "module tlb_l1_issue_mutant"; next }
    { print }' "$dir"/tlb_l1_issue.sv > "$dir"/tlb_l1_issue_mutant.sv
  [ "$(diff "$dir"/tlb_l1_issue.sv "$dir"/tlb_l1_issue_mutant.sv | grep -c '^>')" = 2 ] || {
    echo "eco_proof: $name is not a two-line change of tlb_l1_issue.sv" >&2; exit 1; }
}

copy mutant "  assign idle_clear    = write_pending && !seq_drain && !seq_probe;" \
            "  assign idle_clear    = write_pending && 1'b1 && !seq_probe;"
copy bad    "  assign idle_or_clear = seq_idle || idle_clear;" \
            "  assign idle_or_clear = seq_sweep || idle_clear;"

# prove NAME TASK: run one task, print and return its sby status word.
status=0
prove() {
  local name=$1 task=$2 want=$3 got
  ( cd "$out/$name" && timeout 3600 sby -f mutant_seq_drain.sby "$task" > "sby_$task.log" 2>&1 ) || true
  got=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$name/sby_$task.log" | tail -n 1)
  got=${got:-NONE}
  case "$want:$got" in
    PASS:PASS|FAIL:FAIL|NOTPASS:FAIL|NOTPASS:UNKNOWN) echo "PASS  $name $task: $got (wanted $want)" ;;
    *) echo "MISS  $name $task: $got (wanted $want)"; status=1 ;;
  esac
}

prove mutant prove  PASS
prove mutant nohold NOTPASS
prove bad    prove  FAIL
exit $status
