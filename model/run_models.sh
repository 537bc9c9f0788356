#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_models.sh  Check the Murphi protocol models with rumur
# ----------------------------------------------------------------------------
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_WORK_DIR:-$model_dir/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
retry_rule=${MODEL_RETRY_RULE:-RULE_TURNS}

# ============================================================================
# Tools
# ============================================================================

for tool in rumur cc perl timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found (install the rumur package)" >&2
        exit 1
    fi
done

mkdir -p "$work_dir"

# ============================================================================
# Configurations
# ============================================================================

# Covers that only the sharing configuration can reach
sharing_covers='answered without an entry|refused at its port|marked for retry beside|both ports retried|2 W - 1'

# The pipeline model at its own sizes, without the sharing covers
pipeline_full() {
    sed -E "s/^(  RETRY_RULE +): RULE_TURNS;/\1: $retry_rule;/" "$model_dir/tlb_pipeline.m" |
        perl -0777 -pe "s/^[ \t]*cover \"[^\"]*(?:$sharing_covers)[^\"]*\"[^;]*;\n//mg"
}

# Three warps (two on tex) and one miss queue entry, so that retried requests
# of both ports meet. Only the start with the lookups enabled is checked, to
# stay within the time limit, and only the covers of retries and turns are kept.
pipeline_sharing() {
    sed -E -e 's/^(  WARPS +): 2;/\1: 3;/' \
           -e 's/^(  LSU_WARPS_MAX +): 2;/\1: 1;/' \
           -e 's/^(  QUEUE_ENTRIES +): 2;/\1: 1;/' \
           -e 's/^(  REQUEST_BUDGET +): 3;/\1: 4;/' \
           -e 's/^(  INV_BUDGET +): 1;/\1: 0;/' \
           -e 's/^(  ENABLES_MIN +): 0;/\1: 1;/' \
           -e "s/^(  RETRY_RULE +): RULE_TURNS;/\1: $retry_rule;/" "$model_dir/tlb_pipeline.m" |
        perl -0777 -pe 's/^[ \t]*cover "(?![^"]*(?:retr|turn holder))[^"]*"[^;]*;\n//mg'
}

# ============================================================================
# Models
# ============================================================================

failed=0
for name in tlb_messages tlb_pipeline tlb_pipeline_sharing; do
    checker="$work_dir/$name"
    log="$work_dir/$name.log"

    # Derive the configuration
    case "$name" in
        tlb_messages)         cp "$model_dir/tlb_messages.m" "$checker.m" ;;
        tlb_pipeline)         pipeline_full > "$checker.m" ;;
        tlb_pipeline_sharing) pipeline_sharing > "$checker.m" ;;
    esac

    # Generate and compile
    rumur --threads "$threads" --deadlock-detection stuck \
          --output "$checker.c" "$checker.m"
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
