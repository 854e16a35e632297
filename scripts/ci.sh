#!/usr/bin/env bash
# Continuous-integration steps, each counted
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED after $((SECONDS - start)) s"
  fi
}

# Report a sign-off run's verdict line, and fail on FAIL or ERROR
signoff_step() {
  local out=$1
  shift
  signoff run signoff/mdu.toml --out "$out" "$@"
}

step "model self-checks" python3 -m unittest discover -s model
step "luma turnaround, loop and intra search unit testbenches" make --no-print-directory check-turnaround
step "rate at five intra lanes, all-noise rows" make --no-print-directory check-rate-five-lanes
step "reset domains of the RTL" make --no-print-directory check-reset-domains
step "sign-off lock, design, bench, coverage, mutants, faults" \
  signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants,faults -j 8
step "revision B sign-off configuration" signoff validate signoff/mdu_revb.toml
step "flow through global placement" make --no-print-directory ci-flow FLOW_VARIANT=ci NUM_CORES=8
step "detailed placement" make --no-print-directory place FLOW_VARIANT=ci NUM_CORES=8
step "floorplan and scan targets" make --no-print-directory check-floorplan FLOW_VARIANT=ci
step "sign-off early, placed database" \
  signoff_step build/signoff/ci-early --early build/mdu/results/ihp-sg13g2/mdu/ci/3_place.odb

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
