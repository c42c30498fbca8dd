#!/usr/bin/env bash
# Steady rate against read latency
# Runs the bench's ratelat run at each read latency of the interface's table, without host
# writes and with them for seeds 1, 2 and 3, in the two-state build of the bench, and prints
# the table's rows: cycles a move, and the job's re-reads in parentheses.
set -u
cd "$(dirname "$0")/.."

. tools/sim.sh
build=${BUILD:-build}/rate_table
bench=${BUILD:-build}/bench/verilator
jobs=${RATE_JOBS:-4}
latencies=${RATE_LATENCIES:-100 200 280 350 420 448}
mkdir -p "$build"

# build the bench's two-state model unless it is there
if [ ! -x "$bench/tb" ]; then
  echo "rate_table: building the bench"
  SIMS=verilator RUNS=ratelat tests/run_bench.sh > "$build/bench.log" 2>&1 || { echo "rate_table: FAIL, bench build or run failed ($build/bench.log)"; exit 1; }
fi

# run every point, several at once
points=()
for latency in $latencies; do
  points+=("$latency 0")
  for seed in 1 2 3; do
    points+=("$latency $seed")
  done
done
echo "rate_table: ${#points[@]} runs, $jobs at a time"
printf '%s\n' "${points[@]}" | xargs -P "$jobs" -L 1 bash -c '
  latency=$0; seed=$1
  if [ "$seed" = 0 ]; then extra=""; else extra="+host_writes +seed=$seed"; fi
  "'"$bench"'/tb" +test=ratelat +rate_only +read_latency=$latency $extra +period_ns=0.714 \
    > "'"$build"'/ratelat_${latency}_${seed}.log" 2>&1'

# read each run's figures; a run that did not pass fails the table
status=0
printf '%-14s %-16s %s\n' "read latency" "no host writes" "host writes, seeds 1, 2, 3 (re-reads)"
for latency in $latencies; do
  row=()
  for seed in 0 1 2 3; do
    log=$build/ratelat_${latency}_${seed}.log
    rate=$(sed -n 's/^FIGURE ratelat_move_cycles //p' "$log")
    rereads=$(sed -n 's/.*job [0-9] checked: [0-9]* pages, \([0-9]*\) re-reads.*/\1/p' "$log" | head -1)
    if [ -z "$rate" ] || [ -z "$rereads" ] || ! grep -q "^BENCH PASS" "$log"; then
      echo "rate_table: FAIL, run at $latency cycles, seed $seed, has no verdict or figures ($log)"
      status=1
      row+=("-")
    elif [ "$seed" = 0 ]; then
      row+=("$rate")
    else
      row+=("$rate ($rereads)")
    fi
  done
  printf '%-14s %-16s %s, %s, %s\n' "$latency" "${row[0]}" "${row[1]}" "${row[2]}" "${row[3]}"
done
exit $status
