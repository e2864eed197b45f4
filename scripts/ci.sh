#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
passed=0
failed=0
failures=()
ci_start=$SECONDS

# Run one check and count it
check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: running"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - start)) s"
        grep '^verdict: ' "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Read the verdict of a partial sign-off run
signoff_partial() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" -j "$THREADS" "$@" --out "$out" || return 1
    python3 scripts/verdict.py "$out/report.json" PARTIAL
}

# Check the derivative's revision B on its patched RTL
lp_function_b() {
    make VARIANT=lp eco-b-rtl || return 1
    signoff_partial signoff/almada_tsdf_lp_b.toml build/lp/signoff_ci_b "$@"
}

# Check the speed grade's revision B on its patched RTL
function_140_b() {
    make VARIANT=140 eco-b-rtl || return 1
    signoff_partial signoff/almada_tsdf_140_b.toml build/140/signoff_ci_b "$@"
}

mkdir -p build/ci

check model make model-test
check unit make unit
check unit-140 make unit VARIANT=140
check function signoff_partial signoff/almada_tsdf.toml build/signoff_ci --only lock,design,bench,coverage,mutants
check lp-function signoff_partial signoff/almada_tsdf_lp.toml build/lp/signoff_ci --only lock,design,bench,coverage,mutants
check lp-function-b lp_function_b --only lock,design,bench,coverage,mutants
check 140-function signoff_partial signoff/almada_tsdf_140.toml build/140/signoff_ci --only lock,design,bench,coverage,mutants
check 140-function-b function_140_b --only lock,design,bench,coverage,mutants
check flow make place
check placed make check-placed
check placed-bad make check-placed-bad
check equivalence make equiv
check early signoff_partial signoff/almada_tsdf.toml build/signoff_early --early build/flow/6_place.def
check floorplan make check-floorplan
check floorplan-bad make check-floorplan-bad
check four-state make fourstate

if [ ${#failures[@]} -gt 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "ci: $((SECONDS - ci_start)) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
