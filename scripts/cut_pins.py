#!/usr/bin/env python3
"""Netlist with cell pins cut free."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pins", nargs="+", required=True, help="INSTANCE/PIN, each driven by a new input")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.find(f"module {args.top}(")
    if start < 0:
        start = text.find(f"module {args.top} (")
    if start < 0:
        sys.exit(f"cut_pins: FAIL, no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start)
    module = text[start:end]

    # drive each pin from an input of its own
    inputs = []
    for number, entry in enumerate(args.pins):
        instance, pin = entry.rsplit("/", 1)
        escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else instance + " "
        at = module.find(escaped)
        if at < 0:
            sys.exit(f"cut_pins: FAIL, no cell {instance} in {args.netlist}")
        close = module.find(");", at)
        body = module[at:close]
        connection = re.compile(r"\.%s\s*\(\s*[^()]*?\s*\)" % re.escape(pin))
        if len(connection.findall(body)) != 1:
            sys.exit(f"cut_pins: FAIL, pin {entry} not found once")
        name = f"cut_{number}"
        inputs.append(name)
        body = connection.sub(f".{pin}({name})", body)
        module = module[:at] + body + module[close:]
        print(f"cut_pins: {entry} now driven by input {name}")

    # add the inputs to the port list and declarations
    header_end = module.find(");")
    module = module[:header_end] + "".join(f", {name}" for name in inputs) + module[header_end:]
    declarations = "".join(f"\n  input {name};" for name in inputs)
    header_end = module.find(");") + 2
    module = module[:header_end] + declarations + module[header_end:]

    with open(args.out, "w") as handle:
        handle.write(text[:start] + module + text[end:])
    print(f"cut_pins: wrote {args.out} with {len(inputs)} pins cut")


if __name__ == "__main__":
    main()
