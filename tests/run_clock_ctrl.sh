#!/bin/sh
# Clock controller testbench
set -e
cd "$(dirname "$0")/.."
. tools/sim.sh

controller="${CLOCK_CTRL:-rtl/clock_ctrl.sv}"
log="${BUILD:-build}/tests/clock_ctrl_tb.log"
mkdir -p "${BUILD:-build}/tests"

echo "clock_ctrl: simulating clock_ctrl_tb with $controller"
fourstate_test clock_ctrl_tb \
  rtl/sync_2ff.sv rtl/clock_gate.sv "$controller" \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/DFFASRHQNx1_ASAP7_75t_R.v \
  tb/models/AND2x2_ASAP7_75t_R.v tb/models/OR2x2_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v \
  tb/models/AO21x1_ASAP7_75t_R.v \
  tests/clock_ctrl_tb.sv > "$log" 2>&1 || true
grep -E "^CLOCK_CTRL|rror" "$log" || true

grep -q "^CLOCK_CTRL PASS" "$log"
