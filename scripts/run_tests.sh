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
run_step xprop make check-xprop
run_step gating make check-gating
run_step span make check-span
run_step sram_access make check-sram-access
run_step enable_report make check-enable-report
run_step decap_capacitance make decap-capacitance

# Each -bad target passes only when its check rejects its bad input.
run_step floorplan_bad make check-floorplan-bad
run_step xprop_bad make check-xprop-bad
run_step gating_bad make check-gating-bad
run_step span_bad make check-span-bad
run_step sram_access_bad make check-sram-access-bad
run_step enable_report_bad make check-enable-report-bad
run_step scan_bad make check-scan-bad
run_step ring_length_bad make bench-ring-length-bad
run_step sample_lost_code_bad make bench-sample-lost-code-bad
run_step decap_capacitance_bad make decap-capacitance-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
