#!/usr/bin/env bash
# Whole sign-off of both revisions

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-7}

# Choose the design: release 1.2's, the low-power derivative with VARIANT=lp, or its 140 MHz speed
# grade with VARIANT=140
VARIANT=${VARIANT:-}
case "$VARIANT" in
    "") build=build; name=almada_tsdf; cell=almada_tsdf ;;
    lp) build=build/lp; name=almada_tsdf_lp; cell=almada_tsdf_lp ;;
    140) build=build/140; name=almada_tsdf_140; cell=almada_tsdf_140 ;;
    *) echo "signoff: VARIANT is '$VARIANT', and must be empty, lp or 140"; exit 2 ;;
esac
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local step_name=$1
    local log=$build/signoff_all/$1.log
    shift
    local start=$SECONDS
    echo "signoff: $step_name: running"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $step_name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$step_name")
        echo "signoff: $step_name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Run a whole sign-off with the release bars and demand a pass
# The release bars leave the kit's extra rules out at this size, and the configurations in
# signoff/*_deck.toml run them with the density rules.
signoff_pass() {
    local config=$1
    local out=$2
    signoff run "$config" --release -j "$SIGNOFF_JOBS" --out "$out"
    python3 scripts/verdict.py "$out/report.json" PASS
}

# Run both revisions' sign-off side by side, each on half the cores
signoff_both() {
    signoff_pass signoff/$name.toml $build/signoff/$name > $build/signoff_all/signoff-a.log 2>&1 &
    local revision_a=$!
    signoff_pass signoff/${name}_b.toml $build/signoff/${name}_b > $build/signoff_all/signoff-b.log 2>&1 &
    local revision_b=$!
    wait $revision_a
    local status_a=$?
    wait $revision_b
    local status_b=$?
    grep -h '^SIGNOFF' $build/signoff_all/signoff-a.log $build/signoff_all/signoff-b.log
    [ $status_a -eq 0 ] && [ $status_b -eq 0 ]
}

# Run the kit's whole deck (main, extra and density rules) on both delivered GDS files
# Each runs in the background, beside the other steps, with its own --out. Only TM2.c, the chip's
# TopMetal2 density, may fail, as signoff/pending lists it for these configurations.
deck_pids=()
deck_start() {
    local revision
    for revision in a b; do
        local config=signoff/${name}_deck.toml
        [ "$revision" = b ] && config=signoff/${name}_b_deck.toml
        (
            signoff run "$config" --only drc --out "$build/signoff_deck/$revision"
            python3 scripts/deck_verdict.py "$build/signoff_deck/$revision/report.json" rule/TM2.c
        ) > "$build/signoff_all/deck-$revision.log" 2>&1 &
        deck_pids+=($!)
        echo "signoff: deck-$revision: started, log in $build/signoff_all/deck-$revision.log"
    done
}
deck_wait() {
    local status=0 pid
    for pid in "${deck_pids[@]}"; do
        wait "$pid" || status=1
    done
    grep -h '^SIGNOFF\|^deck_verdict: \(PASS\|FAIL\)' $build/signoff_all/deck-a.log $build/signoff_all/deck-b.log
    [ ${#deck_pids[@]} -eq 2 ] && [ $status -eq 0 ]
}

# Run the strict antenna check on both delivered GDS files, beside the decks
# Each takes about 13 minutes. The GDS files are built by then, and the script is called directly,
# since a make beside the other steps' makes would check the same stage stamps at once.
antenna_pids=()
antenna_start() {
    local revision gds
    for revision in a b; do
        gds=$build/views/$cell.gds
        [ "$revision" = b ] && gds=$build/views_b/$cell.gds
        bash scripts/antenna_strict.sh "$gds" "$cell" "$build/antenna/$revision" \
            > "$build/signoff_all/antenna-$revision.log" 2>&1 &
        antenna_pids+=($!)
        echo "signoff: antenna-$revision: started, log in $build/signoff_all/antenna-$revision.log"
    done
}
antenna_wait() {
    local status=0 pid
    for pid in "${antenna_pids[@]}"; do
        wait "$pid" || status=1
    done
    grep -h '^antenna_strict: \(PASS\|FAIL\)' $build/signoff_all/antenna-a.log $build/signoff_all/antenna-b.log
    [ ${#antenna_pids[@]} -eq 2 ] && [ $status -eq 0 ]
}

mkdir -p $build/signoff_all $build/signoff_deck

# Build revision A to GDS and its hand-off views, and revision B by ECO
step flow make gds views THREADS="$THREADS" VARIANT="$VARIANT"
step eco-b make eco-b-gds eco-b-views eco-b-equiv eco-b-synth eco-b-test eco-b-count eco-b-count-bad THREADS="$THREADS" VARIANT="$VARIANT"
step base-layers make base-layers base-layers-bad THREADS="$THREADS" VARIANT="$VARIANT"

# Sign off both revisions, then start the whole deck on both delivered GDS files
# The deck runs go beside the project's own checks, not beside the sign-off runs: two whole runs
# and two deck runs at once ran out of the machine's 47 GB (run 24).
step signoff signoff_both
deck_start
antenna_start

# Time both revisions' reset paths through the flops' clears, and show the check failing
step reset-clear make reset-clear-timing reset-clear-timing-bad THREADS="$THREADS" VARIANT="$VARIANT"

# Time both revisions with the fill that their GDS carries, and show the check failing on a miss
step fill-timing make fill-timing eco-b-fill-timing fill-timing-bad THREADS="$THREADS" VARIANT="$VARIANT"

# Run the project's own checks
step clock-report make clock-report THREADS="$THREADS" VARIANT="$VARIANT" CLOCK_SPEF_DIR=$build/signoff/$name/parasitics
step scan-shift make scan-shift THREADS="$THREADS" VARIANT="$VARIANT"
step four-state make fourstate VARIANT="$VARIANT"
floorplan_bad=check-floorplan-bad
case "$VARIANT" in
    lp|140) floorplan_bad=check-floorplan-pairs-bad ;;
esac
step floorplan make check-floorplan "$floorplan_bad" THREADS="$THREADS" VARIANT="$VARIANT"
step cycle-match make cycle-match THREADS="$THREADS" VARIANT="$VARIANT"

# Check the hand-off views and the timing models of both revisions
step views-bad make check-views-bad eco-b-check-views-bad THREADS="$THREADS" VARIANT="$VARIANT"
step model-compare make model-compare eco-b-model-compare THREADS="$THREADS" VARIANT="$VARIANT"

# Compare the speed grade's abstracts with the derivative's outline and pins
if [ "$VARIANT" = 140 ]; then
    step lef-compare make lef-compare lef-compare-bad VARIANT="$VARIANT"
fi

# Compare the flow's extraction with sign-off's on both layouts
step correlation-a make correlation THREADS="$THREADS" VARIANT="$VARIANT" CORRELATION_DIR=$build/correlation/a CORRELATION_SPEF_DIR=$build/signoff/$name/parasitics
step correlation-b make correlation THREADS="$THREADS" VARIANT="$VARIANT" CORRELATION_DB=$build/flow_eco_b/eco_b.odb \
    CORRELATION_SPEF_DIR=$build/signoff/${name}_b/parasitics CORRELATION_DIR=$build/correlation/b

# Measure the layer density of both filled layouts
step density make density eco-b-density density-bad THREADS="$THREADS" VARIANT="$VARIANT"

# List the hand-off files and compare them with the committed manifest of the release
step manifest make manifest-compare manifest-compare-bad VARIANT="$VARIANT"

# The whole deck on both revisions
step deck deck_wait
step deck-bad make deck-verdict-bad VARIANT="$VARIANT"

# The strict antenna check on both revisions, and on a long strip, where it must fail
step antenna antenna_wait
step antenna-bad make antenna-strict-bad VARIANT="$VARIANT"

if [ ${#failures[@]} -gt 0 ]; then
    echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
