#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_models.sh  Check the Murphi protocol models with rumur
# ----------------------------------------------------------------------------
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_WORK_DIR:-/var/cache/kildare_tlb/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

# ============================================================================
# Tools
# ============================================================================

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found (install the rumur package)" >&2
        exit 1
    fi
done

mkdir -p "$work_dir"

# ============================================================================
# Models
# ============================================================================

failed=0
for source in "$model_dir"/tlb_messages.m "$model_dir"/tlb_pipeline.m; do
    name=$(basename "$source" .m)
    checker="$work_dir/$name"
    log="$work_dir/$name.log"

    # Generate and compile
    rumur --threads "$threads" --deadlock-detection stuck \
          --output "$checker.c" "$source"
    cc -O2 -mcx16 -o "$checker" "$checker.c" -lpthread

    # Check within the time limit
    status=0
    start=$(date +%s)
    timeout "$limit" "$checker" > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))

    # Judge
    states=$(grep -Eo '[0-9]+ states, ' "$log" | tail -n 1 | cut -d ' ' -f 1 || true)
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: no result within $limit s (log $log)"
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "FAIL $name: exit $status (log $log)"
        grep -v 'thread [0-9]*:' "$log" | grep -E 'failed|violated|error|deadlock|not hit' | head -n 5 || true
        failed=1
    else
        echo "PASS $name: ${states:-?} states, ${seconds} s"
    fi
done

exit "$failed"
