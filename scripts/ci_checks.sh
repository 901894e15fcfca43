#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and closes with the pass and fail counts. Steps that do not
# wait for the layout run beside it, each with its own log under build/ci.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failed_steps=()

count() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  local status=$?
  count "$name" $status
  echo "=== $name: $([ $status -eq 0 ] && echo PASS || echo FAIL) ($((SECONDS - start)) s)"
}

# A background group runs its steps in order into one log; its result is read at the end.
groups=()
group() {
  local name=$1
  shift
  groups+=("$name")
  (
    for command in "$@"; do
      start=$SECONDS
      echo "=== $name: $command"
      bash -c "$command"
      status=$?
      echo "=== $name: $command: $([ $status -eq 0 ] && echo PASS || echo FAIL) ($((SECONDS - start)) s)"
      printf '%s\t%s\n' "$status" "$command" >> "build/ci/$name.status"
    done
  ) > "build/ci/$name.log" 2>&1 &
}

rm -f build/ci/*.status

# RTL, BENCH AND MODELS OF THE CELLS
group function "make lint" "make function" "make mutants" "make eq-mutants" "make eq-mutants-bad" "make lanes6" \
  "make review-cases"
group simulation "make xcheck-rtl" "make xcheck-bad" "make check-latency-bad" "make check-vt-share-bad" \
  "make gray-report-bad" "make latency-report-bad" "make hold-cells-bad"

# SYNTHESIS AND PLACEMENT
step synth make synth
group synthesized "make early-synth"
step equivalence make eq
step xcheck-netlist make xcheck-netlist
step pnr make pnr
group placed "make early-place" "make check-floorplan" "make check-floorplan-bad" "make check-clocks-bad" \
  "make check-scan-shift-bad"

# CLOCK TREES, ROUTING AND FINAL VIEWS
step cts make cts
step route make route
step eco make eco
step finish make gds
step route-drc make check-route-drc
step equivalence-final make eq-final
step equivalence-final-bad make eq-final-bad
step routed-signoff make routed-signoff
step vt-share make check-vt-share
step scan-shift make check-scan-shift

wait
for name in "${groups[@]}"; do
  cat "build/ci/$name.log"
  if [ ! -s "build/ci/$name.status" ]; then
    count "$name" 1
    continue
  fi
  while IFS=$'\t' read -r status command; do
    count "$name: $command" "$status"
  done < "build/ci/$name.status"
done

if [ ${#failed_steps[@]} -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
