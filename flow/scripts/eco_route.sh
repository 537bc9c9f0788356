#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_route.sh  Route rounds, timing step and result of the parity ECO
# ----------------------------------------------------------------------------
# Usage: eco_route.sh RESULTS_DIR ROUNDS TIMING_STEPS WHOLE COMMAND...
# COMMAND runs one flow script in the ECO's work folder; RUN_SCRIPT and
# RUN_LOG_NAME_STEM are appended to it, and ECO_IN, ECO_OUT and ECO_DRC are
# passed in the environment. Each step is a session of its own.
#
# Each pass routes the nets of the last result in rounds, the first of
# them, with WHOLE = 1, a route of every signal net on its guides
# (ECO_ROUTE_ALL in eco_route.tcl). In run be-23, on be-22's frozen
# database, a round of the timing step's 53 nets with their neighbours
# within 2 um (19,287 nets routed beside 35,682 fixed) read 36,739
# violations after its first pass, against 28,285 for the whole first
# round, so every pass starts with a whole route. After a round with
# violations (the router's, or its checker's with ECO_PARITY_ROUTE_CHECK =
# 1), the nets named in them get new guides (eco_reroute.tcl) and the next
# round routes them, up to ROUNDS rounds.
# eco_timing.tcl then isolates, sizes and hold-buffers the new cells on the
# extracted database and repairs slew around them; if it changed a cell,
# the next pass routes again, up to TIMING_STEPS timing steps.
# eco_setup.tcl then swaps cells on failing setup paths of the last routed
# database to SL, which keeps every wire, and eco_finish.tcl writes
# 5_route.odb from its result.
set -euo pipefail

results=$1
rounds=$2
steps=$3
whole=$4
shift 4
command=("$@")

all=0
step() {
  ECO_IN=$2 ECO_OUT=$3 ECO_DRC=${4:-} ECO_ROUTE_ALL=$all "${command[@]}" \
    RUN_SCRIPT=flow/scripts/$1.tcl RUN_LOG_NAME_STEM=$3
}

current=5_4_eco_parity
pass=1
while true; do
  round=1
  while true; do
    out=5_5_eco_route_${pass}_${round}
    if [ "$round" = 1 ]; then
      all=$whole
    fi
    step eco_route "$current" "$out"
    all=0
    current=$out
    violations=$(cat "$results/$out.violations")
    echo "eco_route.sh: pass $pass round $round, $violations violations"
    if [ "$violations" = 0 ] || [ "$round" -ge "$rounds" ]; then
      break
    fi
    step eco_reroute "$current" "5_5_eco_guides_${pass}_${round}" "${out}_violations.rpt"
    current=5_5_eco_guides_${pass}_${round}
    round=$((round + 1))
  done
  if [ "$pass" -gt "$steps" ]; then
    break
  fi
  step eco_timing "$current" "5_6_eco_timing_$pass"
  changed=$(cat "$results/5_6_eco_timing_$pass.changed")
  echo "eco_route.sh: timing step $pass changed $changed new cells"
  if [ "$changed" = 0 ]; then
    break
  fi
  current=5_6_eco_timing_$pass
  pass=$((pass + 1))
done
step eco_setup "$current" 5_6_eco_setup
echo "eco_route.sh: setup step swapped $(cat "$results/5_6_eco_setup.swapped") cells"
step eco_finish 5_6_eco_setup 5_5_eco_finish
