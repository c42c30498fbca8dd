#!/usr/bin/env bash
# Project test suite
set -u
cd "$(dirname "$0")/.."
mkdir -p build/tests

passed=0
failed=0

# run one named step and count it
step() {
  name=$1
  shift
  echo "test: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "test: $name passed"
  else
    failed=$((failed + 1))
    echo "test: $name FAILED"
  fi
}

step "unit tests" tests/run_unit.sh
step "clock controllers" tests/run_clock_ctrl.sh
step "four-state reset check" make --no-print-directory check-xprop
step "testbench in four states" env SIMS=fourstate tests/run_bench.sh
step "first access inside a reset" tests/run_bench_early_access.sh
step "testbench on known defects" tests/run_bench_bad_inputs.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
