#!/usr/bin/env bash
# Runs every CI step in order, keeps going after a failure, and closes with the pass and fail counts.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# RTL AND BENCH
step lint make lint
step function make function

# SYNTHESIS
step synth make synth
step early-synth make early-synth
step equivalence make eq

# LAYOUT
step pnr make pnr
step early-place make early-place
step floorplan-check make check-floorplan
step floorplan-check-refuses-bad make check-floorplan-bad

if [ ${#failed_steps[@]} -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
