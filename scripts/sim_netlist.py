#!/usr/bin/env python3
"""Copy a netlist for the simulator, renaming each net that shares its name with an instance.

The clock tree names some buffers and their output nets alike (clk_macro_0), which
the simulator refuses, so such nets get the suffix _net."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: sim_netlist.py NETLIST OUTPUT")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print(f"sim_netlist: cannot read {sys.argv[1]}: {error.strerror}")
        return 2
    instances = set(re.findall(r"^\s*\w+\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M))
    shared = instances & wires
    if shared:
        pattern = re.compile(r"(?<![\w\\$])(" + "|".join(sorted(shared, key=len, reverse=True)) + r")(?![\w$])(?!\s*\()")
        text = pattern.sub(lambda match: match.group(1) + "_net", text)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"sim_netlist: {len(shared)} nets renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
