#!/usr/bin/env python3
"""Netlist edits of a functional ECO."""

import argparse
import fnmatch
import re
import sys

AUTO_NAME = re.compile(r"^_\d+_$")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([^;]+);", re.M)


def clean(name):
    """Return a net or instance name without Verilog escaping."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def read_lef_outputs(lefs):
    """Return the output pins of every macro in the LEF files."""
    outputs = {}
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.ports = {}
        for direction, _, names in PORT.findall(body):
            for name in names.split(","):
                self.ports[clean(name)] = direction
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for master, name, pins in CELL.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = clean(name)
            connections = {pin: clean(net) for pin, net in PIN.findall(pins) if net.strip()}
            if master not in outputs:
                sys.exit(f"eco_edits: FAIL, no LEF view of cell {master} ({name})")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs

    def identity(self, net, depth=6):
        """Name the source of a net in terms that survive renumbering."""
        if net in self.ports:
            return ("port", re.sub(r"\[\d+\]$", "", net) if False else net)
        if net not in self.drivers:
            return ("undriven",)
        name, pin = self.drivers[net]
        master, connections = self.cells[name]
        if not AUTO_NAME.match(name):
            return ("cell", name, pin)
        if depth == 0:
            return ("deep",)
        inputs = tuple(sorted((p, self.identity(n, depth - 1)) for p, n in connections.items()
                              if p not in self.outputs[master]))
        return ("gate", master, pin, inputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="instance patterns the patch may change")
    parser.add_argument("--out", required=True, help="Tcl edits for the routed database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    print(f"eco_edits: reading {args.base} and {args.patched}")
    base = Netlist(args.base, outputs)
    patched = Netlist(args.patched, outputs)

    def in_scope(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.scope)

    # compare the named cells of the scope pin by pin
    changed = []
    for name, (master, connections) in sorted(patched.cells.items()):
        if AUTO_NAME.match(name) or not in_scope(name) or name not in base.cells:
            continue
        base_master, base_connections = base.cells[name]
        if base_master != master:
            sys.exit(f"eco_edits: FAIL, {name} is {base_master} in the base and {master} patched")
        for pin, net in sorted(connections.items()):
            if pin in outputs[master]:
                continue
            old = base_connections.get(pin)
            if old is None or base.identity(old) != patched.identity(net):
                changed.append((name, pin, net))
    removed = [n for n in base.cells if in_scope(n) and not AUTO_NAME.match(n) and n not in patched.cells]
    if removed:
        sys.exit(f"eco_edits: FAIL, named cells removed by the patch are not handled: {removed}")
    if not changed:
        sys.exit("eco_edits: FAIL, the patch changes no pin in the scope")

    # realize each new source in the routed database
    lines = ["# Netlist edits of the ECO", f"# generated by scripts/eco_edits.py from {args.patched}", ""]
    report = []
    created = {}

    def shared(a, b):
        length = 0
        for x, y in zip(a, b):
            if x != y:
                break
            length += 1
        return length

    def source_of(net, near):
        """Return a Tcl expression for the routed database's net that carries this patched net."""
        kind = patched.identity(net)
        if kind[0] == "cell" and kind[1] in base.cells:
            name, pin = kind[1], kind[2]
            return f"[eco_output_net {{{name}}} {pin}]"
        # a port or an unchanged gate: take the net at a load that the base has too
        # prefer a load in the same instance, which lies close by
        for load, pin in sorted(patched.loads.get(net, []), key=lambda item: (-shared(item[0], near), item)):
            if load in base.cells and not AUTO_NAME.match(load) and (load, pin, net) not in changed:
                base_net = base.cells[load][1].get(pin)
                if base_net is not None and base.identity(base_net) == kind:
                    return f"[eco_input_net {{{load}}} {pin}]"
        if kind[0] == "port":
            return f"[eco_port_net {{{net}}}]"
        if net in patched.drivers:
            name, pin = patched.drivers[net]
            if name not in base.cells or AUTO_NAME.match(name):
                return create(name, pin)
        sys.exit(f"eco_edits: FAIL, no source for net {net} ({kind})")

    def create(name, out_pin):
        master, connections = patched.cells[name]
        new_name = name if not AUTO_NAME.match(name) else f"eco{name}"
        if new_name not in created:
            created[new_name] = master
            inputs = {p: n for p, n in connections.items() if p not in outputs[master]}
            sources = {p: source_of(n, new_name) for p, n in sorted(inputs.items())}
            lines.append(f"# add {new_name}")
            lines.append(f"eco_add_cell {{{new_name}}} {master}")
            for pin, source in sources.items():
                lines.append(f"eco_connect {{{new_name}}} {pin} {source}")
            report.append(f"add {master} {new_name}: " +
                          ", ".join(f"{p} from {patched.identity(n)[1] if len(patched.identity(n)) > 1 else n}"
                                    for p, n in sorted(inputs.items())))
        return f"[eco_output_net {{{new_name}}} {out_pin}]"

    for name, pin, net in changed:
        source = source_of(net, name)
        lines.append(f"# connect {name}/{pin}")
        lines.append(f"eco_reconnect {{{name}}} {pin} {source}")
        kind = patched.identity(net)
        report.append(f"reconnect {name}/{pin} to {kind[1] if len(kind) > 1 else kind[0]} "
                      f"(was {base.identity(base.cells[name][1].get(pin, ''))[0:2]})")
    lines.append("")
    lines.append("# place the new cells beside the cells they connect")
    lines.append("eco_place_new")
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        print(f"eco_edits: {line}")
    print(f"eco_edits: {len(created)} cells added, {len(changed)} pins reconnected, wrote {args.out}")


if __name__ == "__main__":
    main()
