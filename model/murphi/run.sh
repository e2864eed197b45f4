#!/usr/bin/env bash
# Murphi model runs

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
failures=0

# Check the tools
for tool in rumur gcc timeout awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found; install it with apt-get install -y rumur gcc"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# Print a progress line now and then from the verifier's report
filter_progress() {
  awk '{ sub(/^[ \t]+/, "") }
       /states explored/ { explored++; if (explored % 100 == 0) { print "    " $0; fflush() } next }
       /further liveness/ { proved++; if (proved % 30 == 0) { print "    " $0; fflush() } next }
       /trying to prove/ { print "    " $0; fflush() }'
}

# Run one model, or a variant with one constant changed, and compare with the expected result
run_model() {
  local name=$1 source=$2 constant=$3 value=$4 expected=$5
  local model="$build/$name.m" log="$build/$name.log"

  echo "model $name: from $source${constant:+ with $constant $value}"
  if [ -n "$constant" ]; then
    sed "s/^\(  $constant: \).*;/\1$value;/" "$here/$source" > "$model"
    if ! grep -q "^  $constant: $value;" "$model"; then
      echo "model $name: FAIL, constant $constant not found in $source"
      failures=$((failures + 1))
      return
    fi
  else
    cp "$here/$source" "$model"
  fi

  # Generate and compile the verifier
  echo "model $name: generating the verifier"
  if ! rumur --deadlock-detection stuck --threads "$threads" --value-type int32_t \
       --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    echo "model $name: FAIL, rumur stopped"
    failures=$((failures + 1))
    return
  fi
  echo "model $name: compiling"
  if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "model $name: FAIL, compiler stopped"
    failures=$((failures + 1))
    return
  fi

  # Check the model
  echo "model $name: checking, at most $limit s"
  local start=$SECONDS
  timeout "$limit" "$build/$name" 2>&1 | tee "$log" | filter_progress
  local status=${PIPESTATUS[0]}
  local elapsed=$((SECONDS - start))
  local explored
  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)
  grep 'cover ".*" hit' "$log" | sed 's/^[[:space:]]*/    /'

  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, ran past $limit s"
    failures=$((failures + 1))
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "model $name: PASS, $explored, $elapsed s"
    else
      grep -A 2 "error trace for" "$log"
      echo "model $name: FAIL, see $log"
      failures=$((failures + 1))
    fi
  elif [ "$status" -ne 0 ] && grep -qF "$expected" "$log"; then
    echo "model $name: PASS, fails as expected ($expected), $explored, $elapsed s"
    echo "    counterexample:"
    sed -n '/error trace for/,/End of the error trace/p' "$log" \
      | grep -E '^(Startstate|Rule) ' | sed 's/^/      /'
  else
    grep -A 2 "error trace for" "$log"
    echo "model $name: FAIL, expected the error \"$expected\", see $log"
    failures=$((failures + 1))
  fi
}

# Accept loop
run_model accept accept.m "" "" ""
run_model accept_heads_only accept.m ORDER_WHOLE_BLOCK false \
  "bank entered after a younger point of the other camera"
run_model accept_fixed_tie accept.m TIE_ALTERNATES false \
  "camera passed twice while it contested"

# Update lane
run_model lane lane.m "" "" ""
run_model lane_revision_b lane.m REVISION_B true ""
run_model lane_any_gap lane.m ANY_GAP true "read and write at one edge"
run_model lane_no_forwarding lane.m FORWARDING false "stage A misses an earlier update"
run_model lane_voxel_forwarding lane.m FORWARD_WHOLE_WORD false "stage A misses an earlier update"

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: every run gave the expected result"
