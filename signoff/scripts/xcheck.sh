#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh  Four-state simulation of the control outputs
# ----------------------------------------------------------------------------
# Usage: xcheck.sh OUT_DIR [MODULE.sv ...]
# Each extra file replaces the RTL file of the module that it defines.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
shift
mkdir -p "$out"
out=$(realpath "$out")
cd "$repo"

# ---------------------------------------------------------------- sources
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
  module=$(grep -oE '^module +[A-Za-z0-9_]+' "$replacement" | head -1 | awk '{print $2}')
  [ -f "rtl/$module.sv" ] || { echo "MISS  $replacement replaces no RTL file"; exit 1; }
  sources=$(echo " $sources " | sed "s| rtl/$module.sv | $(realpath "$replacement") |")
  echo "xcheck: rtl/$module.sv replaced by $replacement"
done
echo "xcheck: sources $sources"

# ---------------------------------------------------------------- elaboration
# Icarus 13 rejects the loop-indexed selects of multi-dimensional packed
# arrays that the RTL uses, so Yosys elaborates the RTL to Verilog first. Its
# ?: merges both arms where the RTL's if would take one, which can only add
# unknowns. Macros and the clock gate stay as instances of their models.
cat > "$out/elaborate.ys" <<EOF
read_verilog -lib tb/cells/asap7_clock_gate_model.v
read_verilog -lib -sv $(ls tb/macros/fakeram7_*.sv | tr '\n' ' ')
read_slang $sources --top kildare_tlb
hierarchy -top kildare_tlb
proc
write_verilog -noattr $out/kildare_tlb_elaborated.v
EOF
yosys -q -s "$out/elaborate.ys" > "$out/elaborate.log" 2>&1 \
  || { cat "$out/elaborate.log"; echo "MISS  RTL not elaborated"; exit 1; }

# ---------------------------------------------------------------- simulation
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "$out/kildare_tlb_elaborated.v" \
  tb/macros/fakeram7_*.sv tb/cells/asap7_clock_gate_model.v tb/xcheck_tb.sv \
  > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; echo "MISS  simulation not built"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
grep -vE '^(ERROR: |  +Time: )' "$out/xcheck.log" || true
assertions=$(grep -c '^ERROR: ' "$out/xcheck.log" || true)
echo "xcheck: $assertions failed assertions"

if ! grep -q '^XCHECK PASS$' "$out/xcheck.log" || [ "$assertions" -ne 0 ]; then
  echo "MISS  unknown control output, failed assertion or no traffic"
  exit 1
fi
echo "PASS  no control output unknown after reset"
