#!/usr/bin/env bash
# Whole sign-off of both revisions

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    local log=build/signoff_all/$name.log
    local start=$SECONDS
    echo "signoff: $name: running"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Run a whole sign-off with the release bars and demand a pass
# The release bars leave the kit's extra rules out at this size, and the configurations in
# signoff/*_deck.toml run them with the density rules.
signoff_pass() {
    local config=$1
    local out=$2
    signoff run "$config" --release -j "$THREADS" --out "$out"
    python3 scripts/verdict.py "$out/report.json" PASS
}

mkdir -p build/signoff_all

# Build revision A to GDS and its hand-off views
step flow make gds views THREADS="$THREADS"
step signoff-a signoff_pass signoff/almada_tsdf.toml build/signoff/almada_tsdf

# Run the project's own checks on revision A
step clock-report make clock-report THREADS="$THREADS" CLOCK_SPEF_DIR=build/signoff/almada_tsdf/parasitics
step scan-shift make scan-shift THREADS="$THREADS"
step four-state make fourstate
step floorplan make check-floorplan THREADS="$THREADS"
step cycle-match make cycle-match THREADS="$THREADS"

# Build revision B by ECO and sign it off
step eco-b make eco-b-gds eco-b-views eco-b-equiv eco-b-synth eco-b-test eco-b-count eco-b-except-check THREADS="$THREADS"
step signoff-b signoff_pass signoff/almada_tsdf_b.toml build/signoff/almada_tsdf_b

# Check the hand-off views and the timing models of both revisions
step views-bad make check-views-bad eco-b-check-views-bad THREADS="$THREADS"
step model-compare make model-compare eco-b-model-compare THREADS="$THREADS"

# Compare the flow's extraction with sign-off's on both layouts
step correlation-a make correlation THREADS="$THREADS" CORRELATION_DIR=build/correlation/a
step correlation-b make correlation THREADS="$THREADS" CORRELATION_DB=build/flow_eco_b/eco_b.odb \
    CORRELATION_SPEF_DIR=build/signoff/almada_tsdf_b/parasitics CORRELATION_DIR=build/correlation/b

# Measure the layer density of both filled layouts
step density make density eco-b-density density-bad THREADS="$THREADS"

# List the hand-off files
step manifest make manifest

if [ ${#failures[@]} -gt 0 ]; then
    echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
