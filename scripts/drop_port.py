#!/usr/bin/env python3
# Drop an output port from a netlist's top
"""Turn one output port of the top module into a plain wire, for a netlist that is
compared with a reference that lacks the port."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py IN.v OUT.v TOP PORT")
    source, target, top, port = sys.argv[1:]
    text = open(source).read()

    # Find the top's port list
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: FAIL no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: FAIL {top} has no port {port}")
    names.remove(port)
    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    # Declare the port as a wire
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: FAIL no output declaration of {port} in {source}")

    open(target, "w").write(text)
    print(f"drop_port: {port} of {top} is a wire in {target}")


if __name__ == "__main__":
    main()
