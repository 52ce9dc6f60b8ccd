#!/usr/bin/env python3
"""Pin tables of a routed block from its DEF, and the abstract LEF held against them."""

import argparse
import csv
import os
import re
import sys
import tomllib

EDGES = ("west", "east", "south", "north")
SPINE_WIDTH = 14000
NEIGHBOURS = {"front_end": ("front end", "west", "fe_"),
              "equalizer": ("receive equalizer", "east", "eq_"),
              "controller": ("configuration controller", "south", "cfg_")}
CSV_HEADER = ["pin", "direction", "layer", "offset_um", "width_um", "pitch_um"]


def microns(value, units):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return text or "0"


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1)):
        if not entry.strip():
            continue
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and place):
            raise ValueError(f"{path}: pin {name} has no direction or placement")
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {name} is turned {place.group(3)}, which this script does not handle")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    return units, die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    for edge, touches in zip(EDGES, (x0 == die[0], x1 == die[2], y0 == die[1], y1 == die[3])):
        if touches:
            return edge
    return None


def signal_rows(units, die, pins):
    rows = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise ValueError(f"pin {name} does not touch the die's edge")
        layer, x0, y0, x1, y1 = shape
        upright = edge in ("west", "east")
        along = (y0 + y1) // 2 if upright else (x0 + x1) // 2
        width = y1 - y0 if upright else x1 - x0
        rows[edge].append((along, name, pin["direction"], layer, width))
    return {edge: sorted(entries) for edge, entries in rows.items()}


def neighbour_rows(units, die, pins):
    """Each neighbour's pins in order along its edge, as text: pin, direction, layer, offset, width, pitch."""
    rows = signal_rows(units, die, pins)
    tables = {}
    for neighbour, (_, edge, prefix) in NEIGHBOURS.items():
        table, last = [], None
        for along, name, direction, layer, width in rows[edge]:
            if not name.startswith(prefix):
                continue
            pitch = "" if last is None else microns(along - last, units)
            table.append([name, direction, layer, microns(along, units), microns(width, units), pitch])
            last = along
        tables[neighbour] = table
    return tables


def other_rows(units, die, pins):
    rows = signal_rows(units, die, pins)
    prefixes = {edge: prefix for _, edge, prefix in NEIGHBOURS.values()}
    return {edge: [entry for entry in rows[edge] if not entry[1].startswith(prefixes.get(edge, "\0"))]
            for edge in EDGES}


def supply_rows(units, die, pins):
    width = die[2] - die[0]
    taps = [width * share // 6 for share in (1, 3, 5)]
    spines = {tap: {} for tap in taps}
    mesh = {}
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x1 - x0 == SPINE_WIDTH:
                tap = min(taps, key=lambda centre: abs(centre - (x0 + x1) // 2))
                spines[tap].setdefault(name, []).append((x0, x1, y0, y1, layer))
            else:
                mesh.setdefault(name, []).append((x0, x1, layer))
    return taps, spines, mesh


def feed_rows(path, units, pins):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    rows, faults = [], []
    for net in sorted(sources):
        for layer, x, y in sources[net]:
            point = (round(x * units), round(y * units))
            shapes = [shape for shape in pins.get(net, {}).get("shapes", [])
                      if shape[0] == layer and shape[1] <= point[0] <= shape[3] and shape[2] <= point[1] <= shape[4]]
            if not shapes:
                faults.append(f"feed point {net} ({x}, {y}) on {layer} meets no pin shape of {net}")
                continue
            strap = shapes[0]
            rows.append([net, layer, f"{x:g}", f"{y:g}", f"{microns(strap[1], units)} to {microns(strap[3], units)}"])
    return rows, faults


def table(lines, title, header, rows):
    lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def write_rst(path, source, units, die, pins, feeds):
    taps, spines, mesh = supply_rows(units, die, pins)
    lines = [f".. generated by scripts/pin_table.py from the routed layout's {source}; regenerate, never edit", ""]
    order = {"west": "from south to north", "east": "from south to north",
             "south": "from west to east", "north": "from west to east"}
    header = ["pin", "direction", "layer", "offset (um)", "width (um)", "pitch (um)"]
    for neighbour, rows in neighbour_rows(units, die, pins).items():
        title, edge, _ = NEIGHBOURS[neighbour]
        if rows:
            table(lines, f"{title.capitalize()}, {edge} edge, {order[edge]}", header,
                  [[f"``{row[0]}``", *row[1:]] for row in rows])
    for edge, rows in other_rows(units, die, pins).items():
        if rows:
            table(lines, f"Other pins of the {edge} edge, {order[edge]}", header[:5],
                  [[f"``{name}``", direction, layer, microns(along, units), microns(width, units)]
                   for along, name, direction, layer, width in rows])
    spine_rows = []
    for tap in taps:
        for net in sorted(spines[tap]):
            for x0, x1, y0, y1, layer in sorted(spines[tap][net]):
                spine_rows.append([microns(tap, units), net, layer,
                                   f"{microns(x0, units)} to {microns(x1, units)}",
                                   f"{microns(y0, units)} to {microns(y1, units)}"])
    table(lines, "Supply spines under the feed taps", ["tap x (um)", "net", "layer", "x (um)", "y (um)"], spine_rows)
    mesh_rows = [[net, sorted({layer for _, _, layer in shapes}).pop(), len(shapes),
                  microns(shapes[0][1] - shapes[0][0], units)] for net, shapes in sorted(mesh.items())]
    table(lines, "Supply mesh straps", ["net", "layer", "straps", "width (um)"], mesh_rows)
    if feeds:
        table(lines, "Feed points of the drop analysis", ["net", "layer", "x (um)", "y (um)", "on the strap at x (um)"],
              feeds)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_csv(folder, units, die, pins):
    paths = []
    for neighbour, rows in neighbour_rows(units, die, pins).items():
        path = os.path.join(folder, f"pins_{neighbour}.csv")
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(CSV_HEADER)
            writer.writerows(rows)
        paths.append(path)
    return paths


def check_csv(path, source, tables):
    """Faults of one neighbour's pin file against the tables of a DEF or an abstract."""
    match = re.search(r"pins_(\w+)\.csv$", path)
    if not match or match.group(1) not in NEIGHBOURS:
        return [f"{path} names none of the neighbours {', '.join(NEIGHBOURS)}"]
    expected = tables[match.group(1)]
    if not expected:
        return [f"{path}: {source} has no pins of the {NEIGHBOURS[match.group(1)][0]}"]
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != CSV_HEADER:
        return [f"{path}: the header is not {','.join(CSV_HEADER)}"]
    rows = rows[1:]
    for number, (row, wanted) in enumerate(zip(rows, expected), 1):
        if row != wanted:
            return [f"{path}: row {number} is {row[0] if row else 'empty'} at {row[3] if len(row) > 3 else '?'} um, "
                    f"{source} has {wanted[0]} at {wanted[3]} um"
                    + ("" if row[:1] != wanted[:1] else f" ({','.join(row)} against {','.join(wanted)})")]
    if len(rows) != len(expected):
        return [f"{path}: {len(rows)} pins, {source} has {len(expected)}"]
    return []


def read_lef(path, design):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(round(float(value) * 1000) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[name] = {"direction": direction.group(1).lower() if direction else None, "shapes": sorted(shapes),
                      "use": use.group(1) if use else "SIGNAL"}
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def compare_lef(path, design, units, die, pins):
    faults = []
    size, lef_pins = read_lef(path, design)
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if size != die_size:
        faults.append(f"size {size} against the die's {die_size}")
    for name in sorted(set(pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append(f"pin {name} of the DEF is missing")
        elif name not in pins:
            faults.append(f"pin {name} is not in the DEF")
        else:
            scale = 1000 / units
            expected = sorted((layer, *(round(value * scale) for value in box))
                              for layer, *box in pins[name]["shapes"])
            if lef_pins[name]["shapes"] != expected:
                faults.append(f"pin {name} has shapes {lef_pins[name]['shapes'][:2]} against {expected[:2]}")
            if lef_pins[name]["direction"] != pins[name]["direction"]:
                faults.append(f"pin {name} is {lef_pins[name]['direction']}, not {pins[name]['direction']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", default="harlane_ec")
    parser.add_argument("--rst", help="write the tables here")
    parser.add_argument("--source", help="name of the DEF in the generated file's first line")
    parser.add_argument("--lef", help="abstract to hold against the DEF")
    parser.add_argument("--feeds", help="sign-off configuration whose feed points must meet the supply pins")
    parser.add_argument("--csv", help="write each neighbour's pin file into this folder")
    parser.add_argument("--check-csv", nargs="+", default=[], help="neighbours' pin files to hold against the DEF and LEF")
    arguments = parser.parse_args()
    try:
        units, die, pins = read_def(arguments.def_file)
        feeds = []
        if arguments.feeds:
            feeds, faults = feed_rows(arguments.feeds, units, pins)
            for fault in faults:
                print(f"pin table: FAIL {fault}")
            if faults:
                return 1
            print(f"pin table: all {len(feeds)} feed points of {arguments.feeds} meet a supply pin of their net")
        if arguments.rst:
            write_rst(arguments.rst, arguments.source or os.path.basename(arguments.def_file), units, die, pins, feeds)
            print(f"pin table: {len(pins)} pins written to {arguments.rst}")
        if arguments.lef:
            faults = compare_lef(arguments.lef, arguments.design, units, die, pins)
            for fault in faults:
                print(f"pin table: FAIL {arguments.lef}: {fault}")
            if faults:
                return 1
            print(f"pin table: {arguments.lef} has the outline and the {len(pins)} pins of the DEF, shape for shape")
        if arguments.csv:
            for path in write_csv(arguments.csv, units, die, pins):
                print(f"pin table: wrote {path}")
        if arguments.check_csv:
            sources = [("the DEF", neighbour_rows(units, die, pins))]
            if arguments.lef:
                size, lef_pins = read_lef(arguments.lef, arguments.design)
                box = [0, 0, round(size[0] * 1000), round(size[1] * 1000)]
                sources.append(("the abstract", neighbour_rows(1000, box, lef_pins)))
            faults = [fault for path in arguments.check_csv for source, tables in sources
                      for fault in check_csv(path, source, tables)]
            for fault in faults:
                print(f"pin table: FAIL {fault}")
            if faults:
                return 1
            print(f"pin table: {len(arguments.check_csv)} pin files equal {' and '.join(source for source, _ in sources)}")
    except (OSError, ValueError, AttributeError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"pin table: FAIL {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
