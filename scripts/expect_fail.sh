#!/usr/bin/env bash
# Command that must fail
# Runs a command that is known to fail, such as a check on the released design that its
# fix was made for. It passes only if the command fails and prints a line that matches
# the pattern, so a command that cannot run does not count as the expected failure.
set -u
what=$1
pattern=$2
shift 2
echo "expect_fail: $what: $*"
output=$(mktemp)
"$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "expect_fail: FAIL, $what: the command passed"
  rm -f "$output"
  exit 1
fi
if ! grep -q -E "$pattern" "$output"; then
  echo "expect_fail: FAIL, $what: exit $status without a line that matches '$pattern'"
  rm -f "$output"
  exit 1
fi
rm -f "$output"
echo "expect_fail: ok, $what: the command failed as expected (exit $status)"
