#!/usr/bin/env python3
"""Figures of the latency-spread runs.

    latency_spread.py summarise LOG NAME   one run's figures as a JSON line
    latency_spread.py report SUMMARIES     the tables of the run record

A run is one line of scripts/latency_spread_points.txt on the bench with
runs/latency_spread_bench.diff applied. The summary keeps the job's figures and
the chain-step waits that the channel models print (CHAINMOVE, CHAINWAIT). A run
fails the report when it has no verdict, lacks a figure of its test, or fails a
check other than the three that these runs are expected to miss: the 66,000-cycle
bound of the workload and swap runs, the 65-cycle bound of the rate run, and the
bench's demand that every channel has a chain-step wait to judge (with very short
latencies a line can be staged only after its destination is free, and is then not
judged). The report counts the runs with no judged wait.
"""
import json
import re
import sys
from collections import defaultdict

EXPECTED = (re.compile(r"assembly took \d+ mclk cycles, over 66000"),
            re.compile(r"cycles a move at \d+ cycles of read latency, over 65\.0"),
            re.compile(r"no chain step was checked on some channel"))
FIGURES = {"workload": ["assembly_cycles"], "swap": ["swap_assembly_cycles"],
           "ratelat": ["ratelat_move_cycles", "ratelat_job_cycles"]}


def parse_args(args):
    d = {"test": None, "lo": None, "hi": None, "order": "any", "seed": 1, "delay": 0}
    for a in args:
        m = re.fullmatch(r"\+(\w+)(?:=(\S+))?", a)
        if not m:
            raise SystemExit(f"latency_spread: FAIL, unparsed argument {a}")
        key, value = m.groups()
        if key == "test":
            d["test"] = value
        elif key == "read_latency":
            d["lo"] = int(value)
        elif key == "read_latency_max":
            d["hi"] = int(value)
        elif key == "read_in_order":
            d["order"] = "in"
        elif key == "seed":
            d["seed"] = int(value)
        elif key == "start_delay":
            d["delay"] = int(value)
    if d["hi"] is None or d["hi"] <= d["lo"]:
        d["hi"] = d["lo"]
        d["order"] = "fixed"
    return d


def summarise(log, name, args):
    run = parse_args(args)
    moves = {}
    start = None
    n = [0, 0]
    longest = [0, 0]
    over = [0, 0]
    over_last = -1
    over_moves = set()
    by_move = defaultdict(lambda: [0, 0])
    figures = {}
    errors = []
    verdict = None
    with open(log, errors="replace") as f:
        for line in f:
            if line.startswith("CHAINMOVE"):
                t = line.split()
                moves[(t[2], t[4])] = int(t[6])
                if start is None:
                    start = int(t[8])
            elif line.startswith("CHAINWAIT"):
                t = line.split()
                if len(t) != 17:
                    raise SystemExit(f"latency_spread: FAIL, unparsed line in {log}: {line.strip()}")
                wait, rank, free, host = int(t[8]), int(t[10]), int(t[12]), int(t[16])
                if host:
                    continue
                k = 0 if rank < 2 else 1
                n[k] += 1
                longest[k] = max(longest[k], wait)
                ordinal = moves.get((t[2], t[4]), -1)
                by_move[ordinal][k] = max(by_move[ordinal][k], wait)
                if wait > (32 if k == 0 else 60):
                    over[k] += 1
                    over_last = max(over_last, free - (start if start is not None else 0))
                    over_moves.add(ordinal)
            elif line.startswith("FIGURE"):
                t = line.split()
                figures[t[1]] = t[2]
            elif line.startswith("ERROR"):
                if not any(e.search(line) for e in EXPECTED):
                    errors.append(line.strip())
            elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.strip()
    missing = [f for f in FIGURES.get(run["test"], []) if f not in figures]
    ok = verdict is not None and not missing and not errors and run["test"] in FIGURES
    out = dict(run, name=name, ok=ok, verdict=verdict, missing=missing, errors=errors[:3],
               figures=figures, waits=n, longest=longest, over=over, over_last=over_last,
               over_moves=max(over_moves) if over_moves else 0,
               by_move={str(m): v for m, v in sorted(by_move.items())})
    print(json.dumps(out))


def span(values, fmt="{}"):
    lo, hi = min(values), max(values)
    return fmt.format(lo) if lo == hi else fmt.format(lo) + " to " + fmt.format(hi)


def report(path):
    runs = [json.loads(line) for line in open(path) if line.strip()]
    bad = [r for r in runs if not r["ok"]]
    for r in bad:
        print(f"latency_spread: FAIL, run {r['name']}: verdict {r['verdict']}, missing {r['missing']}, {r['errors']}")
    if not runs or bad:
        return 1

    print("Steady rate, run ratelat +rate_only: cycles a move (seeds 1 to 3 where the latency varies)")
    fixed = sorted((r["lo"], float(r["figures"]["ratelat_move_cycles"])) for r in runs
                   if r["test"] == "ratelat" and r["order"] == "fixed")
    if fixed:
        worst = max(fixed, key=lambda x: x[1])
        print(f"  fixed latency, {len(fixed)} points from {fixed[0][0]} to {fixed[-1][0]} cycles: "
              f"{span([x[1] for x in fixed], '{:.2f}')}, highest at {worst[0]} cycles")
        highest = defaultdict(float)
        for lat, rate in fixed:
            highest[lat] = max(highest[lat], rate)
        above = [f"{lat}: {rate:.2f}" for lat, rate in sorted(highest.items()) if rate > 64.1]
        print(f"  latencies above 64.1 cycles a move (highest of their runs): {', '.join(above) or 'none'}")
    ranges = defaultdict(dict)
    for r in runs:
        if r["test"] == "ratelat" and r["order"] != "fixed":
            ranges[(r["lo"], r["hi"])].setdefault(r["order"], []).append(float(r["figures"]["ratelat_move_cycles"]))
    print(f"  {'latency':>12} {'in order':>16} {'any order':>16}")
    for key in sorted(ranges):
        row = ranges[key]
        cells = [span(row[o], "{:.2f}") if o in row else "-" for o in ("in", "any")]
        print(f"  {key[0]:>5} to {key[1]:<3} {cells[0]:>16} {cells[1]:>16}")

    for test, figure in (("workload", "assembly_cycles"), ("swap", "swap_assembly_cycles")):
        sel = [r for r in runs if r["test"] == test]
        if not sel:
            continue
        print(f"\nJob cycles and chain-step waits, run {test} +reads_only (START edge to done flag)")
        by_lat = defaultdict(list)
        for r in sel:
            if r["order"] == "fixed":
                by_lat[r["lo"]].append(r)
        fit = [lat for lat in sorted(by_lat) if all(int(x["figures"][figure]) <= 66000 for x in by_lat[lat])]
        first_over = [lat for lat in sorted(by_lat) if lat not in fit]
        print(f"  fixed latency: {len(by_lat)} latencies, {sum(len(v) for v in by_lat.values())} runs")
        empty = sorted(f"{x['lo']}.{x['delay']}" for v in by_lat.values() for x in v if sum(x["waits"]) == 0)
        print(f"  runs with no judged wait (latency.START delay): {', '.join(empty) or 'none'}")
        if first_over:
            print(f"  66,000 cycles met at every latency up to {max([l for l in fit if l < first_over[0]] or [0])}, "
                  f"first missed at {first_over[0]}")
        clean = [lat for lat in sorted(by_lat) if all(x["over"] == [0, 0] for x in by_lat[lat])]
        first_long = [lat for lat in sorted(by_lat) if lat not in clean]
        if first_long:
            print(f"  every wait within its bound at every latency up to "
                  f"{max([l for l in clean if l < first_long[0]] or [0])}, first longer at {first_long[0]}")
        print("  longest wait after the job's first k moves on a channel, fixed latencies in classes:")
        classes = [(4, 136), (137, 200), (201, 330), (331, 420)]
        for lo, hi in classes:
            v = [x for lat in by_lat if lo <= lat <= hi for x in by_lat[lat]]
            if not v:
                continue
            cells = []
            for k in (0, 1, 2, 4, 8, 16):
                worst = [0, 0]
                for x in v:
                    for m, w in x["by_move"].items():
                        if int(m) > k:
                            worst = [max(worst[0], w[0]), max(worst[1], w[1])]
                cells.append(f"k={k}: {worst[0]}/{worst[1]}")
            print(f"    {lo} to {hi} cycles, {len(v)} runs: " + ", ".join(cells))
        print(f"  {'latency':>8} {'runs':>5} {'job cycles':>18} {'two oldest':>11} {'others':>7} {'over':>6} {'last over':>9} {'move':>5}")
        for lat in sorted(by_lat):
            v = by_lat[lat]
            cycles = [int(x["figures"][figure]) for x in v]
            print(f"  {lat:>8} {len(v):>5} {span(cycles):>18} {max(x['longest'][0] for x in v):>11} "
                  f"{max(x['longest'][1] for x in v):>7} {sum(sum(x['over']) for x in v):>6} "
                  f"{max(x['over_last'] for x in v):>9} {max(x['over_moves'] for x in v):>5}")
        varied = defaultdict(list)
        for r in sel:
            if r["order"] != "fixed":
                varied[(r["lo"], r["hi"], r["order"])].append(r)
        if varied:
            print(f"  {'latency':>12} {'order':>5} {'job cycles':>16} {'two oldest':>11} {'others':>7} {'over':>7}")
            for key in sorted(varied):
                v = varied[key]
                cycles = [int(x["figures"][figure]) for x in v]
                print(f"  {key[0]:>5} to {key[1]:<3} {key[2]:>5} {span(cycles):>16} {max(x['longest'][0] for x in v):>11} "
                      f"{max(x['longest'][1] for x in v):>7} {sum(sum(x['over']) for x in v):>7}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "summarise":
        summarise(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 3 and sys.argv[1] == "report":
        sys.exit(report(sys.argv[2]))
    else:
        sys.exit(__doc__)
