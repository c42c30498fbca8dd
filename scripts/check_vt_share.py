#!/usr/bin/env python3
# SLVT share check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STD_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?"
                      r"(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)


class ParseError(Exception):
    pass


def verilog_masters(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    defined = set(re.findall(r"\bmodule\s+([\w$]+)", text))
    text = re.sub(r"\bendmodule\b", ";", text)
    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS or first.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"unparsed statement: {statement[:120]}")
        if match["master"] in defined:
            raise ParseError(f"{match['master']} is a module of the netlist itself; give a flat netlist")
        masters.append(match["master"])
    return masters


def def_masters(path):
    masters = []
    inside = False
    declared = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not words or words[0] in {"+", ";"}:
                continue
            if words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
                continue
            raise ParseError(f"line {number}: unparsed component line: {line.strip()[:120]}")
    if declared is None:
        raise ParseError("no COMPONENTS section")
    if declared != len(masters):
        raise ParseError(f"COMPONENTS declares {declared} cells, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    path = args.design
    print(f"vt: reading {path}", flush=True)
    if not path.is_file():
        print(f"vt: FAIL {path} does not exist")
        return 1
    try:
        if path.suffix == ".def":
            masters = def_masters(path)
        elif path.suffix in {".v", ".sv"}:
            masters = verilog_masters(path)
        else:
            print(f"vt: FAIL {path} is neither a netlist (.v) nor a DEF (.def)")
            return 1
    except ParseError as error:
        print(f"vt: FAIL {path}: {error}")
        return 1

    # Sort cells by threshold voltage
    by_vt = Counter()
    physical = 0
    macros = 0
    unknown = Counter()
    for master in masters:
        cell = STD_CELL.match(master)
        if MACRO.match(master):
            macros += 1
        elif cell and PHYSICAL.match(cell["base"]):
            physical += 1
        elif cell:
            by_vt[VT_NAMES[cell["vt"]]] += 1
        else:
            unknown[master] += 1
    if unknown:
        for master, count in unknown.most_common():
            print(f"vt: unknown cell {master} ({count})")
        print("vt: FAIL cells of no known library")
        return 1

    # Report the shares
    total = sum(by_vt.values())
    print(f"vt: {len(masters)} instances, {macros} macros and {physical} tap, fill and decap cells left out")
    if total == 0:
        print("vt: FAIL no standard cells counted")
        return 1
    print(f"vt: {'threshold':<10} {'cells':>8} {'share':>8}")
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"vt: {name:<10} {by_vt[name]:>8} {100.0 * by_vt[name] / total:>7.1f}%")
    print(f"vt: {'total':<10} {total:>8}")

    share = 100.0 * by_vt["SLVT"] / total
    if share > args.max_percent:
        print(f"vt: FAIL SLVT share {share:.1f}% is over {args.max_percent:g}%")
        return 1
    print(f"vt: PASS SLVT share {share:.1f}%, limit {args.max_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
