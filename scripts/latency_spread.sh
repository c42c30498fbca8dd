#!/usr/bin/env bash
# Throughput and chain-step waits against the read latency and its spread
#
# Copies the tree's tracked files, applies runs/latency_spread_bench.diff to the copy's
# bench (read latencies drawn from a range and returned in order or in any order, host
# reads only, START moved by a number of hclk cycles, every chain-step wait printed),
# builds its two-state model and runs the points below, several at once. Prints the
# tables of the run record *Throughput against the read latency*. Fails when the diff
# does not apply, the build fails, or a run has no verdict, lacks its figures or fails
# a check other than the two bounds that these runs are expected to miss.
set -u
cd "$(dirname "$0")/.."

. tools/sim.sh
build=$(realpath -m "${BUILD:-build}/latency_spread")
jobs=${SPREAD_JOBS:-14}
rm -rf "$build/src" "$build/runs"
mkdir -p "$build/src" "$build/runs"

git ls-files -z | tar --null -cf - -T - | tar -xf - -C "$build/src" || { echo "latency_spread: FAIL, copy of the tree"; exit 1; }
if ! (cd "$build/src" && patch -p1 -s -F0 --no-backup-if-mismatch < runs/latency_spread_bench.diff); then
  echo "latency_spread: FAIL, runs/latency_spread_bench.diff does not apply"
  exit 1
fi
# build the bench unless a model of the same files is there
hash=$(cd "$build/src" && find rtl tb tests tools design.json -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1)
if [ ! -x "$build/bench/bench/verilator/tb" ] || [ "$(cat "$build/bench.hash" 2>/dev/null)" != "$hash" ]; then
  echo "latency_spread: building the bench"
  rm -rf "$build/bench" "$build/bench.hash"
  if ! (cd "$build/src" && BUILD="$build/bench" SIMS=verilator RUNS=none tests/run_bench.sh) > "$build/build.log" 2>&1 \
     || [ ! -x "$build/bench/bench/verilator/tb" ]; then
    echo "latency_spread: FAIL, bench build ($build/build.log)"
    exit 1
  fi
  echo "$hash" > "$build/bench.hash"
fi

# the points: name, then the bench's arguments
points=$build/points.txt
: > "$points"
ranges="40-60 100-102 100-104 100-108 100-116 100-130 87-297 157-325 211-274 236-420 303-408 40-420 16-200 100-200 200-420 16-420 300-302 300-304 300-308 300-316"
for latency in $(seq 4 420); do
  echo "rf$latency +test=ratelat +rate_only +read_latency=$latency" >> "$points"
done
for r in $ranges; do
  for seed in 1 2 3; do
    echo "ro$r.$seed +test=ratelat +rate_only +read_latency=${r%-*} +read_latency_max=${r#*-} +read_in_order +seed=$seed" >> "$points"
    echo "ra$r.$seed +test=ratelat +rate_only +read_latency=${r%-*} +read_latency_max=${r#*-} +seed=$seed" >> "$points"
  done
done
for latency in 350 380 400 410 420; do
  for delay in $(seq 1 31); do
    echo "rd$latency.$delay +test=ratelat +rate_only +read_latency=$latency +start_delay=$delay" >> "$points"
  done
done
# the 2 MB job at every START phase: every fourth latency, every latency near the
# 66,000-cycle bound, and every tenth above 200 cycles
for latency in $( (seq 4 4 200; seq 160 199; seq 210 10 420) | sort -nu); do
  for delay in $(seq 0 31); do
    echo "wf$latency.$delay +test=workload +reads_only +chain_dump +read_latency=$latency +start_delay=$delay" >> "$points"
  done
done
for latency in $(seq 8 8 200) 300 420; do
  for delay in $(seq 0 31); do
    echo "sf$latency.$delay +test=swap +reads_only +chain_dump +read_latency=$latency +start_delay=$delay" >> "$points"
  done
done
for r in 40-60 100-130 61-119 62-129 109-169 139-195 16-200 100-200; do
  for seed in 1 2 3; do
    echo "wo$r.$seed +test=workload +reads_only +chain_dump +read_latency=${r%-*} +read_latency_max=${r#*-} +read_in_order +seed=$seed" >> "$points"
    echo "wa$r.$seed +test=workload +reads_only +chain_dump +read_latency=${r%-*} +read_latency_max=${r#*-} +seed=$seed" >> "$points"
  done
done
for r in 61-195 16-200; do
  for seed in 1 2; do
    echo "so$r.$seed +test=swap +reads_only +chain_dump +read_latency=${r%-*} +read_latency_max=${r#*-} +read_in_order +seed=$seed" >> "$points"
    echo "sa$r.$seed +test=swap +reads_only +chain_dump +read_latency=${r%-*} +read_latency_max=${r#*-} +seed=$seed" >> "$points"
  done
done

# SPREAD_ONLY=REGEX keeps the points whose names match
if [ -n "${SPREAD_ONLY:-}" ]; then
  grep -E "^(${SPREAD_ONLY}) " "$points" > "$points.only" || { echo "latency_spread: FAIL, no point matches $SPREAD_ONLY"; exit 1; }
  mv "$points.only" "$points"
fi

# run every point; a run keeps only its summary and the lines that are not waits
echo "latency_spread: $(wc -l < "$points") runs, $jobs at a time"
start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c '
  name=$0
  log='"$build"'/runs/$name.log
  timeout 600 '"$build"'/bench/bench/verilator/tb "$@" +period_ns=0.714 > "$log" 2>&1
  python3 scripts/latency_spread.py summarise "$log" "$name" "$@" > '"$build"'/runs/$name.json \
    || echo "{\"name\": \"$name\", \"ok\": false, \"verdict\": null, \"missing\": [], \"errors\": [\"no summary\"]}" > '"$build"'/runs/$name.json
  grep -v "^CHAIN" "$log" > '"$build"'/runs/$name.txt
  rm -f "$log"' < "$points"
echo "latency_spread: runs took $(( $(date +%s) - start )) s"

# every point must have a summary
summaries=$build/summaries.jsonl
: > "$summaries"
status=0
while read -r name _; do
  if [ -s "$build/runs/$name.json" ]; then
    cat "$build/runs/$name.json" >> "$summaries"
  else
    echo "latency_spread: FAIL, run $name left no summary"
    status=1
  fi
done < "$points"
python3 scripts/latency_spread.py report "$summaries" | tee "$build/report.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
[ $status -eq 0 ] && echo "latency_spread: PASS" || echo "latency_spread: FAIL"
exit $status
