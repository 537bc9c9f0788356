#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------
# Usage: scan_shift.sh DATABASE CHAIN_REPORT OUT_DIR [EDIT_TCL]
# EDIT_TCL is sourced on the database in memory before the netlist is written.
# THREADS (default 4) bounds the netlist writer and the Verilator build.
set -euo pipefail

[ -f "${1:-}" ] || { echo "MISS  no database '${1:-}'"; exit 1; }
[ -f "${2:-}" ] || { echo "MISS  no chain report '${2:-}'"; exit 1; }
database=$(realpath "$1")
chains=$(realpath "$2")
out=$3
edit=${4:+$(realpath "$4")}
repo=$(cd "$(dirname "$0")/../.." && pwd)

mkdir -p "$out"
out=$(realpath "$out")
echo "scan shift: database $database"
echo "scan shift: chains   $chains"
[ -n "$edit" ] && echo "scan shift: edit     $edit"

# ---------------------------------------------------------------- expected chains
# Stages are the SDFH rows of the chain report, each inverting, and the last
# row's inversion is that of scan_out. A row whose inversion does not follow
# from the stages before it is a fault of the report.
plusargs=$(awk '
  !/^#/ && !/^excluded/ && NF >= 6 {
    if ($4 ~ /^SDFH/) length_of[$1]++
    if ($4 ~ /^DLL/)  lockups[$1]++
    if ($6 != length_of[$1] % 2) wrong++
    invert_of[$1] = $6
  }
  END {
    for (chain = 0; chain < 8; chain++)
      printf "+length%d=%d +invert%d=%d ", chain, length_of[chain], chain, invert_of[chain]
    for (chain in lockups)
      printf "+lockup%d=%d ", chain, lockups[chain]
    printf "+wrong=%d", wrong
  }' "$chains")
echo "scan shift: expected $plusargs"
if ! echo "$plusargs" | grep -q '+wrong=0'; then
  echo "MISS  stage inversions in the chain report do not alternate"
  exit 1
fi
chain_flops=$(( $(echo "$plusargs" | grep -o 'length[0-9]=[0-9]*' | cut -d= -f2 | paste -sd+) ))
if ! echo "$plusargs" | grep -q 'lockup0=1'; then
  echo "MISS  chain 0 has no lockup latch in the chain report"
  exit 1
fi

# ---------------------------------------------------------------- netlist and models
"$repo/signoff/scripts/netlist_models.sh" "$database" "$out" "$edit"
netlist_flops=$(grep -cE '^ *SDFH' "$out/netlist.v" || true)
echo "scan shift: netlist  $netlist_flops scan flops, chains hold $chain_flops"
if [ "$netlist_flops" != "$chain_flops" ]; then
  echo "MISS  $((netlist_flops - chain_flops)) scan flops of the netlist are on no chain"
  exit 1
fi

# ---------------------------------------------------------------- simulation
# The shift runs for microseconds, so the C++ is built without optimisation:
# that takes a minute or two where -O2 took over five.
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
  "$out/cells.v" "$repo/tb/cells/asap7_clock_gate_model.v" \
  "$repo"/tb/macros/fakeram7_*.sv "$out/netlist.v" "$repo/tb/scan_shift_tb.sv" \
  > "$out/verilator.log" 2>&1 \
  || { tail -30 "$out/verilator.log"; echo "MISS  simulation not built"; exit 1; }

# cfg_clk in phase with clk, then 3 ns early and 3 ns late
status=0
for skew in 0 -3000 3000; do
  "$out/obj/scan_shift" $plusargs +skew_ps=$skew > "$out/shift_$skew.log" 2>&1 || true
  grep -v '^- ' "$out/shift_$skew.log"
  grep -q '^SCAN PASS$' "$out/shift_$skew.log" || status=1
done

if [ $status -ne 0 ]; then
  echo "MISS  scan shift"
  exit 1
fi
echo "PASS  scan shift through 8 chains, $chain_flops flops"
