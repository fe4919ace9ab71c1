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

run_step model make model
run_step cases make check-cases
run_step function make function
run_step flow make flow-ci
# The -bad target passes only when the check rejects its bad case.
run_step floorplan_bad make check-floorplan-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
