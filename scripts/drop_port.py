#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print(f"drop_port: cannot read {arguments.netlist}: {error.strerror}", file=sys.stderr)
        return 2
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"drop_port: no module header in {arguments.netlist}", file=sys.stderr)
        return 2
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.ports:
        if port not in names:
            print(f"drop_port: {port} is not a port of the top", file=sys.stderr)
            return 1
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        if not declaration.search(text):
            print(f"drop_port: {port} is not declared as an output", file=sys.stderr)
            return 1
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    kept = [name for name in names if name not in arguments.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
