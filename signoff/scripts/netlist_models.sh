#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_models.sh  Netlist and cell models for the own simulations
# ----------------------------------------------------------------------------
# Usage: netlist_models.sh DATABASE.odb OUT_DIR [EDIT.tcl]
# Writes OUT_DIR/netlist.v and OUT_DIR/cells.v. EDIT is sourced on the
# database in memory before the netlist is written.
set -euo pipefail

[ -f "${1:-}" ] || { echo "MISS  no database '${1:-}'"; exit 1; }
database=$(realpath "$1")
out=$(realpath "$2")
edit=${3:-}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# ---------------------------------------------------------------- netlist
# Taps and fill carry no logic and have no model, so they are dropped from
# the netlist in memory. The database file is never written.
cat > "$out/write_netlist.tcl" <<TCL
read_db $database
set edit "$edit"
if {\$edit ne ""} {
  source \$edit
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[\$inst getMaster] getName]]} {
    odb::dbInst_destroy \$inst
  }
}
write_verilog $out/netlist.v
TCL
openroad -no_init -no_splash -threads "${THREADS:-4}" -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || { cat "$out/write_netlist.log"; echo "MISS  netlist not written"; exit 1; }

# ---------------------------------------------------------------- cell models
# Models from the slow-corner Liberty of the three flavours. The clock gate
# comes from its own model, since read_liberty leaves out statetables.
: > "$out/cells.ys"
for flavor in LVT RVT SLVT; do
  for group in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
               OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
               SEQ_${flavor}_SS_nldm_220123.lib; do
    echo "read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group" >> "$out/cells.ys"
  done
done
echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 \
  || { cat "$out/cells.log"; echo "MISS  cell models not generated"; exit 1; }
