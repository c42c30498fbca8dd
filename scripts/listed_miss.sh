#!/usr/bin/env bash
# Project check against the open items
# Runs a project check. A failure passes only while signoff/pending lists the check's key
# (a key without a colon), and a listed check that passes fails, so the row gets removed.
set -u
key=$1
shift
pending=signoff/pending

listed=""
if [ -f "$pending" ]; then
  listed=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ /, ""); print }' "$pending")
fi

echo "check $key: $*"
"$@"
status=$?

if [ "$status" -eq 0 ] && [ -n "$listed" ]; then
  echo "check $key: FAIL, it passes but signoff/pending still lists it; remove the row"
  exit 1
fi
if [ "$status" -ne 0 ] && [ -n "$listed" ]; then
  echo "check $key: OPEN, exit $status, listed in signoff/pending: $listed"
  exit 0
fi
if [ "$status" -ne 0 ]; then
  echo "check $key: FAIL, exit $status"
  exit "$status"
fi
echo "check $key: PASS"
