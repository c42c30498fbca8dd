#!/usr/bin/env python3
# Bench figures of two simulators compared

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

NUMBER = re.compile(r"-?\b(?:\d+\.\d+|[0-9a-fA-F]*\d[0-9a-fA-F]*)\b")
NOTE = re.compile(r"^\[mclk (\d+)\] (.*)$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
BENCH = re.compile(r"^(bench: .*|slice \d+: .*)$")
END = re.compile(r"^bench: \d+ error\(s\) at mclk cycle \d+$")


def run_name(entry):
    name = re.sub(r" \+", ",", entry.lstrip("+"))
    return re.sub(r"[^A-Za-z0-9_=,.\n]", "_", name)


# Key each number by its note's text with the numbers blanked, the occurrence of that text
# and its place in it, so that notes printed in another order still pair up.
def read_figures(path):
    figures = {}
    seen = defaultdict(int)
    ended = False
    for raw in path.read_text(errors="replace").splitlines():
        line = " ".join(raw.split())
        stamp = None
        match = NOTE.match(line)
        if match:
            stamp, text = match.group(1), match.group(2)
        elif FIGURE.match(line):
            name, value = FIGURE.match(line).groups()
            seen["FIGURE " + name] += 1
            figures[(f"FIGURE {name}", seen["FIGURE " + name], 0)] = value
            continue
        elif BENCH.match(line):
            text = line
            ended = ended or bool(END.match(line))
        else:
            continue
        template = NUMBER.sub("#", text)
        seen[template] += 1
        count = seen[template]
        if stamp is not None:
            figures[(template, count, "mclk")] = stamp
        for index, number in enumerate(NUMBER.findall(text)):
            figures[(template, count, index + 1)] = number
    return figures, ended


def label(key):
    template, count, index = key
    if template.startswith("FIGURE "):
        return template
    suffix = f" (#{count})" if count > 1 else ""
    if index == "mclk":
        return f"[mclk @] {template}{suffix}"
    parts = template.split("#")
    marked = "#".join(parts[:index]) + "@" + "#".join(parts[index:])
    return f"{marked}{suffix}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description with the bench runs")
    parser.add_argument("--logs", default="build/bench", help="folder of the bench logs")
    parser.add_argument("--sims", nargs=2, default=["verilator", "fourstate"])
    parser.add_argument("--runs", nargs="*", help="test names to keep, as RUNS in the bench script")
    parser.add_argument("--all", action="store_true", help="list matching figures too")
    args = parser.parse_args()

    if not Path(args.design).is_file():
        sys.exit(f"compare_sims: FAIL, no design description {args.design}")
    entries = json.load(open(args.design))["bench"]["plusargs"]
    if args.runs:
        wanted = set(args.runs)
        entries = [e for e in entries if re.search(r"\+test=(\S+)", e).group(1) in wanted]
    if not entries:
        sys.exit("compare_sims: FAIL, no bench run selected")

    first, second = args.sims
    logs = Path(args.logs)
    total_same = 0
    total_differ = 0
    bad_runs = []
    print(f"compare_sims: {len(entries)} runs in {logs}, {first} against {second}")

    for entry in entries:
        name = run_name(entry)
        paths = [logs / f"{sim}_{name}.log" for sim in args.sims]
        missing = [str(p) for p in paths if not p.is_file()]
        if missing:
            print(f"\n{name}: MISSING {', '.join(missing)}")
            bad_runs.append(name)
            continue
        (left, left_ended), (right, right_ended) = (read_figures(p) for p in paths)
        unfinished = [sim for sim, ended in zip(args.sims, (left_ended, right_ended)) if not ended]

        # pair the figures and count agreement
        keys = sorted(set(left) | set(right), key=lambda k: (k[0], k[1], str(k[2])))
        rows = []
        same = 0
        for key in keys:
            a = left.get(key, "-")
            b = right.get(key, "-")
            if a == b:
                same += 1
                if args.all:
                    rows.append((label(key), a, b, "same"))
            else:
                rows.append((label(key), a, b, "DIFF"))
        differ = len(keys) - same
        total_same += same
        total_differ += differ

        verdict = "agree" if differ == 0 and not unfinished else "DIFFER"
        if unfinished:
            verdict = f"UNFINISHED in {', '.join(unfinished)}"
        print(f"\n{name}: {same} figures agree, {differ} differ, {verdict}")
        if rows:
            width = max(len(r[0]) for r in rows)
            print(f"  {'figure':<{width}}  {first:>12}  {second:>12}")
            for text, a, b, mark in rows:
                print(f"  {text:<{width}}  {a:>12}  {b:>12}  {mark}")
        if differ or unfinished:
            bad_runs.append(name)

    print(f"\ncompare_sims: {total_same} figures agree, {total_differ} differ, "
          f"{len(entries) - len(bad_runs)} of {len(entries)} runs agree")
    if bad_runs:
        print(f"compare_sims: FAIL, {', '.join(bad_runs)}")
        sys.exit(1)
    print("compare_sims: PASS")


if __name__ == "__main__":
    main()
