#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_outputs.sh  Ready and valid outputs at a core reset, on a netlist
# ----------------------------------------------------------------------------
# Usage: reset_outputs.sh DATABASE.odb OUT_DIR [EDIT.tcl]
# EDIT is sourced on the database before the netlist is written.
set -euo pipefail

[ -f "${1:-}" ] || { echo "MISS  no database '${1:-}'"; exit 1; }
database=$(realpath "$1")
out=$2
edit=${3:+$(realpath "$3")}
repo=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
out=$(realpath "$out")
echo "reset outputs: database $database"
[ -n "$edit" ] && echo "reset outputs: edit     $edit"

# ---------------------------------------------------------------- netlist and models
"$repo/signoff/scripts/netlist_models.sh" "$database" "$out" "$edit"

# ---------------------------------------------------------------- simulation
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module reset_outputs_tb -Mdir "$out/obj" -o reset_outputs \
  "$out/cells.v" "$repo/tb/cells/asap7_clock_gate_model.v" \
  "$repo"/tb/macros/fakeram7_*.sv "$out/netlist.v" "$repo/tb/reset_outputs_tb.sv" \
  > "$out/verilator.log" 2>&1 \
  || { tail -30 "$out/verilator.log"; echo "MISS  simulation not built"; exit 1; }

"$out/obj/reset_outputs" > "$out/reset_outputs.log" 2>&1 || true
grep -v '^- ' "$out/reset_outputs.log"
if ! grep -q '^RESET PASS$' "$out/reset_outputs.log"; then
  echo "MISS  ready or valid output not low at once after rst_n fell"
  exit 1
fi
echo "PASS  every ready and valid output low 1 ps after rst_n fell, in functional and test mode"
