#!/usr/bin/env bash
# Function checks of both levels, and beside them the partition's flow through placement with its own checks and
# early sign-off of both levels.
set -u
self=$(realpath "$0")
cd "$(dirname "$self")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
function_jobs=${CI_FUNCTION_JOBS:-8}
flow_jobs=${CI_FLOW_JOBS:-6}

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name ($(( $(date +%s) - start )) s)" >> "$out/results.txt"
  else
    echo "FAIL  $name ($(( $(date +%s) - start )) s)" >> "$out/results.txt"
  fi
}

# FUNCTION
# Coverage runs too, since the RTL is frozen (README): a change that leaves lines or branches untested fails.
function_checks() {
  step rtl-read make check-rtl-read
  step tile-function signoff run signoff/swt_tile.toml --only lock,design,bench,coverage,mutants -j "$function_jobs" \
    --out "$out/tile-function"
  step port-function signoff run signoff/swt_port.toml --only lock,design,bench,coverage -j "$function_jobs" \
    --out "$out/port-function"
}

# PARTITION THROUGH PLACEMENT, TOP THROUGH SYNTHESIS
flow_checks() {
  step port-place make place-port NUM_CORES="$flow_jobs"
  step port-flow-check make check-flow-port
  step port-check-faults make test-checks-port NUM_CORES="$flow_jobs"
  step port-early signoff run signoff/swt_port.toml -j "$flow_jobs" \
    --early build/swt_port/results/asap7/swt_port/base/3_place.odb --out "$out/port-early"
  step tile-synth make synth-tile NUM_CORES="$flow_jobs"
  step tile-early signoff run signoff/swt_tile.toml -j "$flow_jobs" \
    --early build/swt_tile/results/asap7/swt_tile/base/1_2_yosys.v --out "$out/tile-early"
}

function_checks &
function_pid=$!
flow_checks &
flow_pid=$!
wait "$function_pid" "$flow_pid"

for log in "$out"/*.log; do
  name=$(basename "$log" .log)
  grep -q "^FAIL  $name " "$out/results.txt" && { echo "---- $name"; tail -40 "$log"; }
done
cat "$out/results.txt"
grep -h '^SIGNOFF\|^figures:' "$out"/*.log | sed 's/^/      /'
passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
echo "$passed passed, $failed failed"
# Every step above must have passed: a step that left no line is a failure too.
expected=$(grep -c '^  step ' "$self")
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
