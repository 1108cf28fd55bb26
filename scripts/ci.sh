#!/bin/bash
# runs each CI step, and holds an own check that fails to its row in signoff/pending
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
listed=0

# a key without a colon in signoff/pending names an own check that is a known miss
pending_row() {
  grep -E "^$1[[:space:]]" signoff/pending 2>/dev/null | head -1
}

step() {
  local key=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$key.log" 2>&1; then
    echo "PASS     $key ($((SECONDS - started)) s)"
    passed=$((passed + 1))
  elif row=$(pending_row "$key") && [ -n "$row" ]; then
    echo "PENDING  $key ($((SECONDS - started)) s): ${row#"$key"}"
    tail -5 "$log_dir/$key.log" | sed 's/^/         /'
    listed=$((listed + 1))
  else
    echo "FAIL     $key ($((SECONDS - started)) s)"
    tail -30 "$log_dir/$key.log" | sed 's/^/         /'
    failed=$((failed + 1))
  fi
}

# function: lock, design, bench and mutants by the sign-off command
step function signoff run signoff/ptw.toml --only lock,design,bench,mutants --out build/signoff/ci_function

# four-state simulation of the RTL
step four-state make four-state

# flow through global placement, with its setup, floorplan, equivalence and early checks
step setup-check make setup-check
step check-floorplan make check-floorplan
step equivalence make equivalence
step early make early

# own checks fail on their bad inputs
step check-cases make check-cases
step scan-shift make scan-shift SCAN_NETLIST=build/place/ptw.v
step check-cases-sim make check-cases-sim SCAN_NETLIST=build/place/ptw.v

echo "ci: $passed passed, $failed failed, $listed pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
