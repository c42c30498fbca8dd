#!/usr/bin/env bash
# Bench checks against broken RTL
# Each case patches one RTL file with a diff from tests/bad_input, runs the named bench run
# on the result and passes only when that run fails with the expected message.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}/bench_bad_inputs
mkdir -p "$build"

# name, patch, bench run, message of the failed check, and the simulator where it is not the
# default. The chain-step check judges no wait behind a host write, and the four-state
# simulator draws other host headers from the same seed (it samples at the clock edge): in
# its workload run every wait that poll_second_block lengthens is behind a host write,
# while in the two-state simulator's some are not.
cases=(
  "read_pacing|tests/bad_input/read_pacing_frozen.diff|ratelat|cycles a move at 420 cycles of read latency, over"
  "poll_second_block|tests/bad_input/poll_second_block.diff|workload|became free, over 32|verilator"
  "reread_count_wrap|tests/bad_input/reread_count_wrap.diff|ratelat|re-read count fell"
  "slice_queue_wrap|tests/bad_input/slice_queue_wrap.diff|workload|tracker queue pointers read"
  "shared_source|tests/bad_input/shared_source.diff|window|rule 4 of the move protocol"
  "args_while_busy|tests/bad_input/args_while_busy.diff|window|written while busy"
  "epoch_reuse|tests/bad_input/epoch_reuse.diff|window|carries the response to a read issued before the mclk resets"
  "epoch_reuse_ack|tests/bad_input/epoch_reuse_ack.diff|window|acknowledge of a write issued before the mclk resets must be dropped"
  "dirty_staged_write|tests/bad_input/dirty_staged_write.diff|window|staged data of a dirty line was written"
  "reread_count_refused|tests/bad_input/reread_count_refused.diff|window|re-reads, and its lines were read again"
  "header_query_ungated|tests/bad_input/header_query_ungated.diff|window|changes no tracker state"
  "clean_line_to_y|tests/bad_input/clean_line_to_y.diff|window|neither dirty nor written"
)

passed=0
failed=0
for item in "${cases[@]}"; do
  IFS='|' read -r name diff run message sims <<< "$item"
  if [ -n "${CASES:-}" ] && [[ " $CASES " != *" $name "* ]]; then
    continue
  fi
  work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work/rtl"

  # patch a copy of the RTL and point a copy of the design description at it
  echo "bad input $name: $diff, run $run"
  cp rtl/*.sv "$work/rtl/"
  if ! patch -s -d "$work" -p1 < "$diff"; then
    echo "bad input $name: FAIL, $diff does not apply to the RTL"
    failed=$((failed + 1))
    continue
  fi
  WORK="$work" python3 - > "$work/design.json" <<'PY'
import json, os
d = json.load(open("design.json"))
d["files"] = [os.path.join(os.environ["WORK"], f) if f.startswith("rtl/") else f for f in d["files"]]
print(json.dumps(d, indent=1))
PY

  # The run must fail, and for the reason named. The four-state simulator builds in
  # seconds, so it is the default here.
  DESIGN_JSON="$work/design.json" BUILD="$work" RUNS="$run" BENCH_OPEN=/dev/null SIMS="${sims:-${SIMS:-fourstate}}" \
    tests/run_bench.sh > "$work/bench.log" 2>&1
  status=$?
  sed 's/^/    /' "$work/bench.log" | grep -E "bench: (verilator|fourstate) " || true
  if [ "$status" -ne 0 ] && grep -q -F -- "$message" "$work"/bench/*_test="$run"*.log; then
    passed=$((passed + 1))
    echo "bad input $name: caught ($message)"
  else
    failed=$((failed + 1))
    echo "bad input $name: FAIL, run $run did not fail with '$message' (exit $status, $work/bench.log)"
  fi
done

echo "bad inputs: $passed caught, $failed not"
[ "$failed" -eq 0 ]
