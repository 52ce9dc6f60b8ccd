#!/usr/bin/env python3
"""Write the Verilog of the chip top: the block and one stub cell for each of its signal pins."""

import argparse
import re
import sys
from collections import defaultdict

NEIGHBOURS = {"west": "front_end", "east": "equalizer", "south": "controller"}


def read_block(path, name):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"top netlist: FAIL no macro {name} in {path}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin, pin_body = match.groups()
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body).group(1).lower()
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)]
        if not rects:
            sys.exit(f"top netlist: FAIL pin {pin} has no shape")
        left, bottom, right, top = rects[0]
        if left <= 0:
            side = "west"
        elif right >= width:
            side = "east"
        elif bottom <= 0:
            side = "south"
        else:
            sys.exit(f"top netlist: FAIL pin {pin} is not on the west, east or south edge")
        pins.append((pin, direction, side))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--stub", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_block(args.lef, args.block)
    buses = defaultdict(list)
    directions = {}
    for pin, direction, side in pins:
        base, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
        buses[base].append(None if index is None else int(index))
        directions[base] = direction

    lines = [f"module {args.top} ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        indices = buses[base]
        width = "" if indices == [None] else f" [{max(indices)}:0]"
        lines.append(f"  {directions[base]}{width} {base};")
    for base in sorted(buses):
        indices = buses[base]
        width = "" if indices == [None] else f" [{max(indices)}:0]"
        lines.append(f"  wire{width} {base}_edge;")

    # the stub drives an input of the block from the top's port, or takes an output to it
    for pin, direction, side in pins:
        base, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
        bit = "" if index is None else f"[{index}]"
        name = f"{NEIGHBOURS[side]}_{base}" + ("" if index is None else f"_{index}")
        if direction == "input":
            lines.append(f"  {args.stub} {name} (.A({base}{bit}), .X({base}_edge{bit}));")
        else:
            lines.append(f"  {args.stub} {name} (.A({base}_edge{bit}), .X({base}{bit}));")

    ports = ", ".join(f".{base}({base}_edge)" for base in sorted(buses))
    lines.append(f"  {args.block} {args.instance} ({ports});")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    sides = defaultdict(int)
    for _, _, side in pins:
        sides[side] += 1
    print(f"top netlist: {len(pins)} signal pins, " + ", ".join(f"{sides[s]} {s}" for s in sorted(sides)))


if __name__ == "__main__":
    main()
