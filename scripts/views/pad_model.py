# Pad a block's Liberty model for paths through output-started arcs

import argparse
import csv
import math
import re
import sys

TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
FIELD = re.compile(r'^\s*(direction|related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*[^)]*\)\s*\{')

CHECK_TYPES = {
    "setup": ("setup_rising", "setup_falling"),
    "hold": ("hold_rising", "hold_falling"),
}
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
TABLE_OF = {
    ("input", "rise"): "rise_constraint",
    ("input", "fall"): "fall_constraint",
    ("output", "rise"): "cell_rise",
    ("output", "fall"): "cell_fall",
}


class PadError(Exception):
    pass


def read_figures(path):
    """Return {port: {"direction", "timed", (arcs, slew): [max_rise, max_fall, min_rise, min_fall]}}."""
    ports = {}
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise PadError(f"cannot read figures {path}: {error.strerror}")
    columns = ("port", "direction", "timed", "arcs", "slew", "max_rise", "max_fall", "min_rise", "min_fall")
    if not rows or any(column not in rows[0] for column in columns):
        raise PadError(f"{path} has no rows or lacks a column of {' '.join(columns)}")
    for line, row in enumerate(rows, 2):
        if row["arcs"] not in ("all", "without") or row["direction"] not in ("input", "output"):
            raise PadError(f"{path} line {line}: unknown arcs or direction")
        try:
            values = [float(row[key]) for key in ("max_rise", "max_fall", "min_rise", "min_fall")]
        except (TypeError, ValueError):
            raise PadError(f"{path} line {line}: a figure is not a number")
        port = ports.setdefault(row["port"], {"direction": row["direction"], "timed": row["timed"] == "1"})
        port[(row["arcs"], row["slew"])] = values
    return ports


def shifts_of(name, port):
    """Return {(check, rf): ps} by which the full timing is worse than the timing without the arcs."""
    slews = sorted({key[1] for key in port if isinstance(key, tuple)})
    if not slews:
        raise PadError(f"{name} has no figures")
    output = port["direction"] == "output"
    checks = ("late", "early") if output else ("setup", "hold")
    shifts = {}
    for slew in slews:
        if ("all", slew) not in port or ("without", slew) not in port:
            raise PadError(f"{name} lacks the figures with or without the arcs at slew {slew}")
        full, without = port[("all", slew)], port[("without", slew)]
        for index, key in enumerate([(check, rf) for check in checks for rf in ("rise", "fall")]):
            before, after = full[index], without[index]
            if math.isinf(before):
                continue
            if math.isinf(after):
                raise PadError(f"{name} {key[0]} {key[1]} is timed only through output-started arcs")
            # A late arrival grows with the arcs, a slack or an early arrival shrinks.
            worse = before - after if key[0] == "late" else after - before
            shifts[key] = max(shifts.get(key, 0.0), worse)
    return {key: math.ceil(value * 100 - 1e-6) / 100 for key, value in shifts.items() if value > 0.005}


def read_model(lines, cell_name):
    """Return {pin: {"direction", "arcs": [{"related", "type", "tables": {kind: (first, last)}}]}}."""
    pins = {}
    in_cell = False
    depth = 0
    pin = arc = table = None
    pin_depth = arc_depth = 0
    for number, line in enumerate(lines):
        if not in_cell:
            if re.match(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell_name), line):
                in_cell = True
                depth = 1
            continue
        if table is not None:
            if ");" in line:
                arc["tables"][table] = (table_first, number)
                table = None
        elif pin is None:
            match = PIN.match(line)
            if match:
                pin = pins.setdefault(match.group(1), {"direction": None, "arcs": []})
                pin_depth = depth
        elif arc is None:
            if TIMING.match(line):
                arc = {"related": None, "type": None, "tables": {}}
                pin["arcs"].append(arc)
                arc_depth = depth
            else:
                field = FIELD.match(line)
                if field and field.group(1) == "direction":
                    pin["direction"] = field.group(2).strip()
        else:
            field = FIELD.match(line)
            match = TABLE.match(line)
            if field and field.group(1) == "related_pin":
                arc["related"] = field.group(2).strip()
            elif field and field.group(1) == "timing_type":
                arc["type"] = field.group(2).strip()
            elif match and match.group(1) in {kind for kind in TABLE_OF.values()}:
                table = match.group(1)
                table_first = number
                if "values" in line and ");" in line:
                    arc["tables"][table] = (number, number)
                    table = None
        depth += line.count("{") - line.count("}")
        if arc is not None and depth <= arc_depth:
            arc = None
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 0:
            break
    if not in_cell:
        raise PadError(f"the model has no cell {cell_name}")
    if table is not None:
        raise PadError(f"the model ends inside a {table} table")
    return pins


def table_rows(lines, first, last):
    """Return the rows of values of the table between lines first and last."""
    text = "".join(lines[first:last + 1])
    match = re.search(r'values\s*\((.*?)\)\s*;', text, re.S)
    if not match:
        raise PadError(f"no values in the table at model line {first + 1}")
    body = match.group(1)
    quoted = re.findall(r'"([^"]*)"', body)
    if not quoted or re.sub(r'[\s,\\]', "", re.sub(r'"[^"]*"', "", body)):
        raise PadError(f"cannot read the values at model line {first + 1}")
    try:
        rows = [[float(value) for value in row.split(",")] for row in quoted]
    except ValueError:
        raise PadError(f"cannot read the values at model line {first + 1}")
    if len({len(row) for row in rows}) != 1:
        raise PadError(f"the rows at model line {first + 1} differ in length")
    return rows


def ps_text(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shift_table(lines, first, last, shift):
    """Add shift to every value of the table between lines first and last."""
    table_rows(lines, first, last)
    started = False
    for number in range(first, last + 1):
        head, line = "", lines[number]
        if not started:
            if "values" not in line:
                continue
            started = True
            head, line = line.split("values", 1)
            head += "values"
        lines[number] = head + re.sub(
            r'"([^"]*)"',
            lambda quoted: '"' + ",".join(ps_text(float(value) + shift) for value in quoted.group(1).split(",")) + '"',
            line)


def mean_delay(lines, arc):
    values = []
    for kind in ("cell_rise", "cell_fall"):
        if kind in arc["tables"]:
            values += [value for row in table_rows(lines, *arc["tables"][kind]) for value in row]
    if not values:
        raise PadError("a clock-to-output arc has no cell_rise or cell_fall table")
    return sum(values) / len(values)


def target_arcs(lines, name, pin, check):
    """Return the arcs of a pin that carry a check: every setup or hold arc, or the
    latest or earliest clock-to-output arc of each clock."""
    if check in CHECK_TYPES:
        return [arc for arc in pin["arcs"] if arc["type"] in CHECK_TYPES[check]]
    by_clock = {}
    for arc in pin["arcs"]:
        if arc["type"] in CLOCK_TO_OUTPUT:
            by_clock.setdefault((arc["related"], arc["type"]), []).append(arc)
    chosen = []
    for arcs in by_clock.values():
        ranked = sorted(arcs, key=lambda arc: mean_delay(lines, arc))
        if len(ranked) == 1:
            raise PadError(f"{name} has one clock-to-output arc from {arcs[0]['related']}, "
                           "not an early and a late one")
        chosen.append(ranked[-1] if check == "late" else ranked[0])
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty model as the router wrote it")
    parser.add_argument("--figures", required=True, help="port figures with and without the arcs")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True, help="padded model")
    parser.add_argument("--shifts", required=True, help="table of the shifts applied")
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures)
        try:
            with open(args.model) as file:
                lines = file.readlines()
        except OSError as error:
            raise PadError(f"cannot read model {args.model}: {error.strerror}")
        pins = read_model(lines, args.cell)

        # Check that every timed port has arcs
        bare = sorted(name for name, port in figures.items()
                      if port["timed"] and not any(arc["type"] for arc in pins.get(name, {"arcs": []})["arcs"]))
        if bare:
            raise PadError(f"{len(bare)} timed ports have no arc in the model: {' '.join(bare[:8])}")

        # Shift the tables where the full timing is worse
        applied = []
        for name in sorted(figures):
            port = figures[name]
            for (check, rf), shift in sorted(shifts_of(name, port).items()):
                arcs = target_arcs(lines, name, pins[name], check)
                kind = TABLE_OF[(port["direction"], rf)]
                tables = [arc["tables"][kind] for arc in arcs if kind in arc["tables"]]
                if not tables:
                    raise PadError(f"{name} needs {shift:.2f} ps on its {check} {rf} arcs and has no {kind} table")
                for first, last in tables:
                    shift_table(lines, first, last, -shift if check == "early" else shift)
                applied.append((name, f"{check}_{rf}", shift, len(tables)))
    except PadError as error:
        print(f"pad_model: FAIL {error}")
        return 1

    with open(args.out, "w") as file:
        file.writelines(lines)
    with open(args.shifts, "w") as file:
        file.write("port\tcheck\tps\ttables\n")
        for name, check, shift, count in applied:
            file.write(f"{name}\t{check}\t{shift:.2f}\t{count}\n")
    for name, check, shift, count in applied:
        print(f"pad_model: {name} {check} {shift:+.2f} ps on {count} tables")
    print(f"pad_model: {len(applied)} shifts applied, {len(figures)} ports, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
