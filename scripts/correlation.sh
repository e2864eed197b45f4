#!/bin/bash
# Extraction correlation
# Usage: correlation.sh DATABASE SIGNOFF_SPEF_DIR OUTPUT_DIR, with PNR naming the layout tool's
# command. Each model and corner runs in a session of its own, four at a time.
set -euo pipefail
database=$1
spef_dir=$2
out=$3
mkdir -p "$out"
compare() {
    local corner=$1 model=$2 endpoints=${3:-}
    echo "correlation: $model parasitics at the $corner corner"
    COMPARE_CORNER=$corner COMPARE_MODEL=$model COMPARE_DB=$database COMPARE_SPEF_DIR=$spef_dir \
        COMPARE_ENDPOINTS=$endpoints COMPARE_OUT=$out/${corner}_$model \
        $PNR scripts/extraction_compare.tcl > "$out/${corner}_$model.log" 2>&1 ||
        { echo "correlation: $model at $corner failed, see $out/${corner}_$model.log"; return 1; }
}

# Find sign-off's worst endpoints
for corner in slow fast; do
    compare $corner signoff &
done
wait %1 && wait %2
for corner in slow fast; do
    python3 scripts/extraction_compare.py select --ends "$out/${corner}_signoff.ends" --output "$out/${corner}_endpoints.txt"
done

# Time the same endpoints with each model
pids=()
for corner in slow fast; do
    for model in before router flow; do
        compare $corner $model "$out/${corner}_endpoints.txt" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done
    pids=()
done

# Compare slacks and nets
for corner in slow fast; do
    python3 scripts/extraction_compare.py table --corner $corner --endpoints "$out/${corner}_endpoints.txt" \
        --signoff "$out/${corner}_signoff.ends" --labels before router flow \
        --models "$out/${corner}_before.ends" "$out/${corner}_router.ends" "$out/${corner}_flow.ends" \
        --output "$out/${corner}_table.tsv"
    python3 scripts/extraction_compare.py nets --paths "$out/${corner}_signoff.paths" \
        --signoff-spef "$(ls "$spef_dir"/${corner:0:3}*.spef | head -1)" --labels before router flow \
        --spefs "$out/${corner}_before.spef" "$out/${corner}_router.spef" "$out/${corner}_flow_$corner.spef" \
        --output "$out/${corner}_nets.tsv"
done
echo "correlation: done, tables in $out"
