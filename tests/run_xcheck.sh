#!/bin/sh
# Four-state reset check of the top
set -eu
cd "$(dirname "$0")/.."

if [ -z "${SIMULATOR:-}" ]; then
  echo "xcheck: FAIL no simulator command in SIMULATOR (make check-xprop sets it)"
  exit 1
fi

# Collect the sources
if [ "$#" -gt 0 ]; then
  rtl_files="$*"
else
  rtl_files="rtl/sce_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/sce_pkg.sv$' | tr '\n' ' ')"
fi
for file in $rtl_files tests/xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "xcheck: FAIL missing source $file"
    exit 1
  fi
done
work="${XCHECK_DIR:-build/checks/xcheck}"
mkdir -p "$work"
log="$work/xcheck.log"

# Simulate in four states from an unknown start
echo "xcheck: simulating $(echo $rtl_files | wc -w) RTL files with the models in tb/models"
status=0
timeout "${XCHECK_TIMEOUT:-600}" $SIMULATOR $rtl_files tb/models/*.v tests/xcheck_tb.sv > "$log" 2>&1 || status=$?
grep -E "^xcheck:|^XCHECK|rror" "$log" || true

if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
  echo "xcheck: FAIL (simulator exit $status), log in $log"
  exit 1
fi
echo "xcheck: PASS, log in $log"
