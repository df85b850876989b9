#!/usr/bin/env bash
# runs the continuous-integration steps in order, goes on after a failure,
# and ends with a count of the steps that passed and failed
set -u
threads="${THREADS:-8}"
passed=0
failed=0
failed_steps=()

run_step() {
  local name="$1"
  shift
  echo "=== step $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

run_step lock make lock
run_step function make function THREADS="$threads"
run_step place make ci-place THREADS="$threads"
run_step early make early THREADS="$threads"
run_step floorplan make check-floorplan-ci
run_step floorplan-fails-on-bad-input make bad-floorplan-ci
run_step outline-fails-on-bad-input make bad-outline-ci
run_step averager make check-averager
run_step averager-fails-on-bad-input make check-averager-bad
run_step link-reset make check-link-reset
run_step link-reset-fails-on-bad-input make check-link-reset-bad
run_step cut-packet make check-cut-packet
run_step cut-packet-fails-on-bad-input make check-cut-packet-bad
run_step spectrum-select make check-spectrum-select
run_step spectrum-select-fails-on-bad-input make check-spectrum-select-bad
run_step antenna-strict-fails-on-bad-input make check-antenna-strict-bad
run_step wide-metal-space-fails-on-bad-input make check-wide-metal-space-bad

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
