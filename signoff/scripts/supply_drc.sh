#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# supply_drc.sh  The flow's ASAP7 KLayout deck on the supply layers, whole die
# ----------------------------------------------------------------------------
# Usage: supply_drc.sh SOURCE OUTDIR
# SOURCE is a GDS, a database (.odb, whose special-net shapes are read) or the
# text form of supply_shapes.tcl. The sign-off's drc reads some windows of a
# large die; this reads every shape on M7 to M9 (supply_drc.py).
set -euo pipefail

source=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
deck=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc

[ -f "$source" ] || { echo "MISS  no such file: $source"; exit 1; }
mkdir -p "$out"
if [[ $source == *.odb ]]; then
  DATABASE="$source" SHAPES="$out/shapes.txt" \
    openroad -no_init -no_splash -threads 1 -exit "$here/supply_shapes.tcl" > "$out/shapes.log" 2>&1 \
    || { echo "MISS  supply_shapes.tcl failed on $source (see $out/shapes.log)"; exit 1; }
  grep -q '^supply shapes: [1-9]' "$out/shapes.log" \
    || { echo "MISS  no supply shape read from $source"; exit 1; }
  source="$out/shapes.txt"
fi
SUPPLY_SOURCE="$source" SUPPLY_OUT="$out" SUPPLY_DECK="$deck" \
  klayout -b -r "$here/supply_drc.py"
