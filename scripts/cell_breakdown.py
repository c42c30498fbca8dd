#!/usr/bin/env python3
# Cell breakdown of a layout

import argparse
import collections
import re
import sys

SYNTH_NAME = r"^(_\d+_|u_\S+)$"

# kind, name pattern, master pattern, origin
KINDS = [
    ("logic", SYNTH_NAME, r"^(?!DFF|SDF|ICG|TIE|TAPCELL|FILLER|DECAP|fakeram)", "synthesis"),
    ("flop", SYNTH_NAME, r"^(DFF|SDF)", "synthesis"),
    ("clock gate", SYNTH_NAME, r"^ICG", "synthesis"),
    ("macro", r"^u_\S+$", r"^fakeram", "synthesis"),
    ("tie", r".", r"^TIE(HI|LO)", "synthesis and placement"),
    ("tap", r"^(PHY_EDGE_ROW_|TAP_TAPCELL_ROW_|TAP_channel_)", r"^TAPCELL_", "floorplan"),
    ("scan", r"^scan_out_buf_\d+$", r"^(BUF|HB)", "placement (scan stitch)"),
    ("port buffer", r"^(input|output)\d+$", r"^(BUF|HB)", "placement (buffer_ports)"),
    ("design repair", r"^(fanout|load_slew|max_length|max_cap|wire|split)\d+$", r"^(BUF|HB|INV)",
     "repair_design"),
    ("timing repair", r"^rebuffer\d+$", r"^(BUF|HB|INV|CKINV)", "timing-driven placement and setup repair"),
    ("rebuilt logic", r"^(remap|clone)\d+$", r".", "timing repair"),
    ("clock tree", r"^(clkbuf_\S+|clone_\d+_\S+|clkgate_enable\d+)$", r".", "clock tree"),
    ("hold repair", r"^hold\d+$", r"^(HB|BUF)", "hold repair"),
    ("hold padding", r"^hold_(scan|sram)\d+$", r"^HB", "hold stage (scan endpoints and SRAM inputs)"),
    ("filler", r"^FILLER_", r"^(FILLER|DECAP)", "routing and finish"),
]
COMPILED = [(kind, re.compile(name), re.compile(master)) for kind, name, master, _ in KINDS]
ORIGIN = {kind: origin for kind, _, _, origin in KINDS}
PHYSICAL = {"tap", "filler", "macro"}
SYNTHESIZED = {"logic", "flop", "clock gate"}
BUFFERING = {"scan", "port buffer", "design repair", "timing repair", "hold repair", "hold padding"}
MAX_FANOUT = 24


def log(text):
    print(f"cell_breakdown: {text}", flush=True)


def classify(name, master):
    kinds = [kind for kind, name_re, master_re in COMPILED
             if name_re.search(name) and master_re.search(master)]
    return kinds


def read_lefs(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


def read_components(path):
    cells = {}
    declared = None
    units = 1000.0
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise SystemExit(f"cell_breakdown: FAIL, {path} has no COMPONENTS section")
        statement = ""
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"cell_breakdown: FAIL, unparsed component in {path}: {' '.join(words)[:80]}")
            name, master = words[1], words[2]
            place = None
            if "(" in words:
                at = words.index("(")
                place = (float(words[at + 1]) / units, float(words[at + 2]) / units)
            cells[name] = (master, place)
    if len(cells) != declared:
        raise SystemExit(f"cell_breakdown: FAIL, {path} declares {declared} components and lists {len(cells)}")
    return cells, units


def read_nets(path):
    nets = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                break
        name, pins, open_statement = None, [], False
        for line in def_file:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name, pins, open_statement = stripped.split()[1], [], True
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if open_statement:
                head = stripped.split("+")[0]
                pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                if "+" in stripped or stripped.endswith(";"):
                    open_statement = False
                    nets[name] = pins
    return nets


def read_synth_names(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                if found.group(2).startswith("\\"):
                    names.add(re.sub(r"([\[\]])", r"\\\1", found.group(2)[1:]))
                else:
                    names.add(found.group(2))
    return names


def module_of(name):
    found = re.match(r"^(u_[A-Za-z_]+?\d*)\.", name)
    return found.group(1) if found else None


def label_modules(cells, kinds, nets):
    """Give each unnamed cell the module of the nearest named cell, over nets of up to 32 pins."""
    by_cell = collections.defaultdict(list)
    for net, pins in nets.items():
        if 1 < len(pins) <= 32:
            for cell, _ in pins:
                if cell != "PIN":
                    by_cell[cell].append(net)
    modules, frontier = {}, []
    for name in cells:
        module = module_of(name)
        if module and kinds[name] not in PHYSICAL:
            modules[name] = module
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for net in by_cell.get(name, ()):
                for other, _ in nets[net]:
                    if other != "PIN" and other not in modules and kinds.get(other) not in PHYSICAL:
                        modules[other] = modules[name]
                        following.append(other)
        frontier = following
    return modules


def trace_trees(cells, kinds, nets, outputs, modules):
    """Group inserted buffers by the net that they buffer, back to its first driver."""
    inserted_kinds = BUFFERING - {"port buffer"}
    driver_of, loads_of, input_net = {}, collections.defaultdict(list), {}
    for net, pins in nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                loads_of[net].append(("PIN", pin))
            elif pin in outputs.get(cells[cell][0], ()):
                driver_of[net] = (cell, pin)
            else:
                loads_of[net].append((cell, pin))
                if kinds.get(cell) in BUFFERING:
                    input_net[cell] = net
    output_net = {cell: net for net, (cell, _) in driver_of.items()}

    def root_net(cell):
        net = input_net.get(cell)
        seen = set()
        while net is not None and net in driver_of and net not in seen:
            seen.add(net)
            driver = driver_of[net][0]
            if kinds.get(driver) not in inserted_kinds:
                return net
            net = input_net.get(driver)
        return net

    trees = {}
    for cell, kind in kinds.items():
        if kind in inserted_kinds:
            net = root_net(cell)
            if net is not None and net not in trees:
                trees[net] = None
    for net in trees:
        inserted = collections.Counter()
        sinks = []
        pending = [net]
        while pending:
            current = pending.pop()
            for cell, pin in loads_of.get(current, ()):
                if cell != "PIN" and kinds.get(cell) in inserted_kinds and cell in output_net:
                    inserted[kinds[cell]] += 1
                    pending.append(output_net[cell])
                else:
                    sinks.append((cell, pin))
        driver = driver_of.get(net, ("PIN", net))[0]
        points = [cells[c][1] for c, _ in sinks if c != "PIN" and cells[c][1]]
        if driver != "PIN" and cells[driver][1]:
            points.append(cells[driver][1])
        span = 0.0
        if points:
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        sink_modules = collections.Counter(modules.get(c, "ports" if c == "PIN" else "none") for c, _ in sinks)
        trees[net] = {"driver": driver, "inserted": inserted, "sinks": sinks, "span": span,
                      "module": modules.get(driver) or (sink_modules.most_common(1)[0][0] if sinks else "none")}
    return trees


def bucket(value, edges):
    for low, high, label in edges:
        if low <= value < high:
            return label
    return edges[-1][2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True,
                        help="stage DEFs in flow order; the last is the layout that is judged")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synth", help="synthesized netlist, to count the cells that the layout kept")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells", help="table of every cell's kind and module")
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    stages, final = [], None
    for path in args.defs:
        log(f"reading {path}")
        cells, _ = read_components(path)
        stages.append((re.sub(r"\.def$", "", path.split("/")[-1]), cells))
    final_name, final = stages[-1]

    # Classify every cell of every stage
    problems = []
    counts = collections.OrderedDict((stage, collections.Counter()) for stage, _ in stages)
    kinds = {}
    for stage, cells in stages:
        for name, (master, _) in cells.items():
            found = classify(name, master)
            if len(found) != 1:
                why = "no kind" if not found else "kinds " + ", ".join(found)
                problems.append(f"{stage}: {name} ({master}): {why}")
                continue
            counts[stage][found[0]] += 1
            if cells is final:
                kinds[name] = found[0]
    missing_sizes = sorted({master for master, _ in final.values() if master not in sizes})
    for master in missing_sizes:
        problems.append(f"{final_name}: master {master} is in no LEF")

    lines = [f"Cell breakdown of {args.defs[-1]}", ""]
    if problems:
        log(f"FAIL, {len(problems)} cells fall in no kind or in several")
        for problem in problems[:40]:
            log(f"  {problem}")
        lines.append(f"FAIL: {len(problems)} cells fall in no kind or in several")
        lines.extend(f"  {problem}" for problem in problems)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        return 1

    # Count by kind, with areas, at every stage
    area = collections.Counter()
    for name, kind in kinds.items():
        width, height = sizes[final[name][0]]
        area[kind] += width * height
    header = f"{'kind':<14}" + "".join(f"{stage:>12}" for stage in counts) + f"{'area um2':>12}  origin"
    lines.append(header)
    for kind, _, _, _ in KINDS:
        row = f"{kind:<14}" + "".join(f"{counts[stage][kind]:>12,}" for stage in counts)
        lines.append(row + f"{area[kind]:>12,.0f}  {ORIGIN[kind]}")
    logic_cells = {stage: sum(n for kind, n in counter.items() if kind not in PHYSICAL)
                   for stage, counter in counts.items()}
    lines.append(f"{'cells':<14}" + "".join(f"{logic_cells[stage]:>12,}" for stage in counts)
                 + f"{sum(area[k] for k in area if k not in PHYSICAL):>12,.0f}  without taps, fillers and macros")
    lines.append(f"{'components':<14}" + "".join(f"{sum(c.values()):>12,}" for c in counts.values()))
    lines.append("")
    scan_flops = sum(1 for name, kind in kinds.items() if kind == "flop" and final[name][0].startswith("SDF"))
    lines.append(f"Registers: {counts[final_name]['flop']:,}, of which {scan_flops:,} are scan flops.")
    synthesized = sum(counts[final_name][kind] for kind in SYNTHESIZED)
    lines.append(f"Logic, registers and clock gates: {synthesized:,}.")
    if args.synth:
        synth_names = read_synth_names(args.synth)
        synth_cells = {n for n in synth_names if not n.endswith(".u_ram")}
        kept = sum(1 for n in synth_cells if n in final)
        added = sum(1 for n, kind in kinds.items() if kind not in PHYSICAL and n not in synth_cells)
        lines.append(f"Synthesized netlist: {len(synth_cells):,} standard cells, {kept:,} of them still in the "
                     f"layout, {len(synth_cells) - kept:,} removed by repair or the scan stitch; "
                     f"{added:,} cells added by the flow.")
    for kind in ("logic", "flop", "clock gate", "tie"):
        if kind not in counts[final_name]:
            problems.append(f"{final_name}: no cell of kind {kind}")

    # Find what the inserted buffers buffer
    log(f"reading the nets of {args.defs[-1]}")
    nets = read_nets(args.defs[-1])
    if not nets:
        problems.append(f"{final_name}: no NETS section")
    modules = label_modules(final, kinds, nets)
    trees = trace_trees(final, kinds, nets, outputs, modules)
    for kind in ("design repair", "timing repair", "hold repair", "hold padding"):
        chosen = {net: tree for net, tree in trees.items() if tree["inserted"][kind] > 0}
        total = sum(tree["inserted"][kind] for tree in chosen.values())
        if total == 0:
            continue
        lines.append("")
        untraced = counts[final_name][kind] - total
        note = f" ({untraced:,} more not traced to a net)" if untraced else ""
        lines.append(f"{kind}: {total:,} cells on {len(chosen):,} nets{note}, by the net that they buffer")
        fanout = collections.Counter()
        span = collections.Counter()
        module = collections.Counter()
        sink_pins = collections.Counter()
        for tree in chosen.values():
            cells_here = tree["inserted"][kind]
            sinks = len(tree["sinks"])
            fanout[bucket(sinks, [(0, 2, "1"), (2, 5, "2-4"), (5, MAX_FANOUT + 1, f"5-{MAX_FANOUT}"),
                                  (MAX_FANOUT + 1, 10 ** 9, f">{MAX_FANOUT}")])] += cells_here
            span[bucket(tree["span"], [(0, 10, "<10 um"), (10, 50, "10-50 um"), (50, 100, "50-100 um"),
                                       (100, 10 ** 9, ">100 um")])] += cells_here
            module[tree["module"]] += cells_here
            for cell, pin in tree["sinks"]:
                if cell == "PIN":
                    sink_pins["port"] += 1
                elif kinds.get(cell) == "macro":
                    sink_pins["SRAM pin"] += 1
                elif kinds.get(cell) == "flop":
                    sink_pins["flop " + ("scan input" if pin == "SI" else pin)] += 1
                else:
                    sink_pins[kinds.get(cell, "other")] += 1
        for title, table in (("loads of the net", fanout), ("driver-to-load span", span),
                             ("module", module), ("load pins reached", sink_pins)):
            items = ", ".join(f"{key} {value:,}" for key, value in table.most_common(8))
            lines.append(f"  {title}: {items}")
        largest = sorted(chosen.items(), key=lambda item: -item[1]["inserted"][kind])[:5]
        items = ", ".join(f"{tree['driver'] if tree['driver'].startswith('u_') else net} "
                          f"({tree['inserted'][kind]:,} cells, {len(tree['sinks']):,} loads, {tree['span']:.0f} um)"
                          for net, tree in largest)
        lines.append(f"  largest: {items}")

    if args.cells:
        with open(args.cells, "w") as table:
            table.write("cell\tmaster\tkind\tmodule\n")
            for name, kind in kinds.items():
                table.write(f"{name}\t{final[name][0]}\t{kind}\t{modules.get(name, '')}\n")

    if problems:
        lines.append("")
        lines.append(f"FAIL: {len(problems)} problems")
        lines.extend(f"  {problem}" for problem in problems)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        log(f"FAIL, {len(problems)} problems, report in {args.report}")
        return 1
    log(f"PASS, {len(final):,} components in {len(KINDS)} kinds, report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
