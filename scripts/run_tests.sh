#!/usr/bin/env bash
# Runs every check that CI holds the project to and prints one closing line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# The bad floorplan case must be rejected by the floorplan check.
expect_failure() {
  if "$@"; then
    echo "the check accepted a bad input"
    return 1
  fi
  return 0
}

run_step model make model
run_step cases make check-cases
run_step function make mutants
run_step flow make flow-ci
run_step floorplan_bad expect_failure make check-floorplan-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
