#!/usr/bin/env bash
# Bench with the first access inside a reset
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}/bench_early_access
mkdir -p "$build"

# bench run, plusargs and the messages of its failed checks
cases=(
  "resets|+test=resets +first_access_early|first read after power-on gives 5c0e0100|first read after the fclk reset gives 5c0e0100|ARG0 written first after the power-on reset gives 00000000"
  "sweep|+test=sweep +verilator+rand+reset+2 +verilator+seed+7 +first_access_early|first read after power-on gives 5c0e0100|CMD_STATUS reads 5c0e0100 after a reset of the fclk domain"
)

# point a copy of the design description at these runs alone
printf '%s\n' "${cases[@]}" | cut -d'|' -f2 | python3 -c '
import json, sys
d = json.load(open("design.json"))
d["bench"]["plusargs"] = [line.strip() for line in sys.stdin if line.strip()]
print(json.dumps(d, indent=1))
' > "$build/design.json" || exit 1

# +first_access_early presents the first transfer after each fclk and power-on reset one
# fclk edge early, so the slave samples it inside the reset. Every run must then fail
# with each of its messages. The four-state simulator builds in seconds, so it is the
# default here.
sims=${SIMS:-fourstate}
echo "early access: running ${#cases[@]} bench runs in $sims"
DESIGN_JSON="$build/design.json" BUILD="$build" BENCH_OPEN=/dev/null SIMS="$sims" \
  tests/run_bench.sh > "$build/bench.log" 2>&1
status=$?
grep -E "^bench: (verilator|fourstate) " "$build/bench.log" | sed 's/^/    /'
if [ "$status" -eq 0 ]; then
  echo "early access: FAIL, every run passed ($build/bench.log)"
  exit 1
fi

# check each run's log for its verdict and messages
caught=0
missed=0
for sim in $sims; do
  for item in "${cases[@]}"; do
    IFS='|' read -r run args messages <<< "$item"
    name=$(printf '%s' "$args" | sed 's/^+//; s/ +/,/g')
    log="$build/bench/${sim}_$(printf '%s' "$name" | tr -c 'A-Za-z0-9_=,.\n' '_').log"
    if [ ! -f "$log" ]; then
      echo "early access: FAIL, $sim $run left no log ($log)"
      missed=$((missed + 1))
      continue
    fi
    if ! grep -q '^BENCH FAIL' "$log"; then
      echo "early access: FAIL, $sim $run did not fail ($log)"
      missed=$((missed + 1))
      continue
    fi
    absent=""
    IFS='|' read -r -a wanted <<< "$messages"
    for message in "${wanted[@]}"; do
      grep -q -F -- "$message" "$log" || absent="$absent '$message'"
    done
    if [ -n "$absent" ]; then
      echo "early access: FAIL, $sim $run failed without$absent ($log)"
      missed=$((missed + 1))
    else
      echo "early access: $sim $run caught (${#wanted[@]} messages)"
      caught=$((caught + 1))
    fi
  done
done

echo "early access: $caught caught, $missed not"
[ "$missed" -eq 0 ]
