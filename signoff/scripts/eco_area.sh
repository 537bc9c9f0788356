#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_area.sh  ECO cell-area growth over the frozen database
# ----------------------------------------------------------------------------
# Usage: eco_area.sh FROZEN.odb ECO.odb [EDIT_TCL]
# EDIT_TCL is sourced on the ECO database in memory before the count.
set -euo pipefail

growth_limit=1.0
frozen=$1
eco=$2
edit=${3:-}
here=$(dirname "$0")

area_of() {
  local line
  line=$(DATABASE="$1" EDIT_TCL="$2" openroad -no_init -no_splash -threads 1 -exit "$here/cell_area.tcl" \
           | grep -E '^(cell area: [0-9]+ [0-9.]+|MISS)' | tail -1) || true
  if [[ ! $line =~ ^cell\ area:\ ([0-9]+)\ ([0-9.]+)$ ]]; then
    echo "MISS  no cell area read from $1${line:+ ($line)}" >&2
    exit 1
  fi
  echo "${BASH_REMATCH[1]} ${BASH_REMATCH[2]}"
}

read -r frozen_cells frozen_area < <(area_of "$frozen" "")
read -r eco_cells eco_area < <(area_of "$eco" "$edit")
[ -n "${frozen_area:-}" ] && [ -n "${eco_area:-}" ] || { echo "MISS  cell area not read"; exit 1; }

echo "eco area: frozen $frozen"
echo "eco area: eco    $eco${edit:+ (edit $edit)}"
printf '  %-8s %8s %12s\n' database cells area_um2
printf '  %-8s %8d %12.3f\n' frozen "$frozen_cells" "$frozen_area"
printf '  %-8s %8d %12.3f\n' eco "$eco_cells" "$eco_area"
awk -v frozen="$frozen_area" -v eco="$eco_area" -v limit="$growth_limit" 'BEGIN {
  growth = 100.0 * (eco - frozen) / frozen
  bound = frozen * (1 + limit / 100.0)
  if (growth > limit) {
    printf "MISS  ECO cell area %.3f um2 grows %.3f%% over the frozen %.3f um2, more than %.1f%% (bound %.3f um2)\n", eco, growth, frozen, limit, bound
    exit 1
  }
  printf "PASS  ECO cell area %.3f um2 grows %.3f%% over the frozen %.3f um2, at most %.1f%% (bound %.3f um2)\n", eco, growth, frozen, limit, bound
}'
