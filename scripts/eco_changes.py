#!/usr/bin/env python3
"""Cells and nets that an ECO changed, from the routed DEF before and after it."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^FILLER_|^PHY_|^TAP_")


class DefError(Exception):
    pass


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise DefError(f"{path} has no {name} section")
    return text[start:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise DefError(f"{path} gives no units")
    scale = float(units.group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        cells[name] = (master, location)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS", path), re.M | re.S):
        name, body = match.groups()
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0]))
        wiring = " ".join(body.split("+ ROUTED", 1)[1].split()) if "+ ROUTED" in body else ""
        nets[name] = (pins, wiring)
    if not cells or not nets:
        raise DefError(f"{path} has no cells or no nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()
    try:
        start_cells, start_nets = read_def(arguments.start)
        final_cells, final_nets = read_def(arguments.final)
    except (OSError, DefError) as error:
        print(f"eco changes: cannot compare: {error}")
        return 2

    logic = lambda name: not PHYSICAL.match(name)
    added = sorted(name for name in final_cells if name not in start_cells and logic(name))
    removed = sorted(name for name in start_cells if name not in final_cells and logic(name))
    moved = sorted(name for name in start_cells if name in final_cells and logic(name)
                   and start_cells[name][1] != final_cells[name][1])
    resized = sorted(name for name in start_cells if name in final_cells and logic(name)
                     and start_cells[name][0] != final_cells[name][0])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    connected = sorted(name for name in final_nets if name in start_nets
                       and final_nets[name][0] != start_nets[name][0])
    rewired = sorted(name for name in final_nets if name in start_nets
                     and final_nets[name][0] == start_nets[name][0] and final_nets[name][1] != start_nets[name][1])
    gone = sorted(name for name in start_nets if name not in final_nets)

    for name in added:
        master, location = final_cells[name]
        where = f"({location[0]:.2f}, {location[1]:.2f}) {location[2]}" if location else "unplaced"
        print(f"added\t{name}\t{master}\t{where}")
    for kind, names in (("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names:
            print(f"{kind}\t{name}")
    for kind, names in (("new net", new_nets), ("connections changed", connected), ("wires changed", rewired),
                        ("net removed", gone)):
        for name in names:
            print(f"{kind}\t{name}")
    print(f"eco changes: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized; "
          f"{len(new_nets)} new nets, {len(connected)} with changed connections, {len(rewired)} with changed wires "
          f"alone, {len(gone)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
