#!/usr/bin/env python3
"""Hold the chip top's DEF to the block's abstract: origin, pin tracks, stub nets, feed straps and router faults."""

import argparse
import re
import sys
import tomllib

from top_netlist import NEIGHBOURS


def read_macro(path, name):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {name}")
    body = macro.group(1)
    size = tuple(map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin, pin_body = match.groups()
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", port):
                if token.group(1):
                    layer = token.group(1)
                else:
                    shapes.append((layer, tuple(float(v) for v in token.groups()[1:])))
        pins[pin] = (use.group(1) if use else "SIGNAL", shapes)
    return size, pins


def read_tech(path):
    text = open(path).read()
    grid = float(re.search(r"MANUFACTURINGGRID\s+(\S+)\s*;", text).group(1))
    vias = {}
    for name, body in re.findall(r"^Via\s+(\S+).*?$(.*?)^END \1", text, re.M | re.S | re.I):
        for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([^;]+);", body):
            if layer.startswith("TopVia") or layer.startswith("Via"):
                vias[name] = (layer, tuple(float(v) for v in rect.split()))
    return grid, vias


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design = {"units": units, "components": {}, "tracks": {}, "rows": [], "nets": {}, "special": {}}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        design["rows"].append((int(x), int(y), int(count), int(step)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, status, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", section):
        design["components"][name] = (master, status, int(x), int(y), orient)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in re.split(r"\n\s*- ", "\n" + (section.group(1) if section else "")):
        if not entry.strip():
            continue
        name = entry.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["nets"][name] = (connections, "+ ROUTED" in entry)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in re.split(r"\n\s*- ", "\n" + (section.group(1) if section else "")):
        if not entry.strip():
            continue
        name = entry.split()[0]
        wires, vias = [], []
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)([^\n]*)", entry):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: \S+)? \)", rest)
            via = re.search(r"\)\s+(\S+)\s*;?\s*$", rest)
            if len(points) == 1 and via and not via.group(1).startswith("("):
                vias.append((via.group(1), int(points[0][0]), int(points[0][1])))
                continue
            previous = None
            half = int(width) // 2
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    (x1, y1), (x2, y2) = previous, (x, y)
                    if x1 == x2:
                        wires.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                    else:
                        wires.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                previous = (x, y)
        design["special"][name] = (wires, vias)
    return design


def inside(point, rect):
    x, y = point
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def on_track(value, track):
    start, count, step = track
    return (value - start) % step == 0 and 0 <= (value - start) // step < count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--feeds", required=True)
    parser.add_argument("--routed", action="store_true", help="every stub net must be routed")
    parser.add_argument("--drc", help="the router's violation report")
    parser.add_argument("--band", type=float, default=20.0, help="half width of the boundary band, um")
    args = parser.parse_args()

    faults = []
    try:
        (width, height), pins = read_macro(args.lef, args.block)
        grid, vias = read_tech(args.tech_lef)
        design = read_def(args.def_file)
        with open(args.feeds, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, AttributeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"chip top check: FAIL cannot read the inputs: {error}")
        return 1
    units = design["units"]

    def dbu(value):
        return round(value * units)

    # origin
    component = design["components"].get(args.instance)
    if not component or component[0] != args.block:
        print(f"chip top check: FAIL no placed instance {args.instance} of {args.block}")
        return 1
    master, status, origin_x, origin_y, orient = component
    if orient != "N" or status not in ("FIXED", "FIRM"):
        faults.append(f"block placed {status} {orient}, not fixed in N")
    if origin_x % dbu(grid) or origin_y % dbu(grid):
        faults.append(f"block origin ({origin_x / units}, {origin_y / units}) is off the {grid} um grid")
    rows_x = {x % step for x, _, _, step in design["rows"]}
    rows_y = sorted({y for _, y, _, _ in design["rows"]})
    row_height = min(b - a for a, b in zip(rows_y, rows_y[1:])) if len(rows_y) > 1 else 0
    site = design["rows"][0][3] if design["rows"] else 0
    if not site or origin_x % site not in rows_x or (origin_y - rows_y[0]) % row_height:
        faults.append(f"block origin ({origin_x / units}, {origin_y / units}) is off the site and row grid")
    print(f"chip top check: block at ({origin_x / units:g}, {origin_y / units:g}) um, {orient}, "
          f"site {site / units:g} um, rows {row_height / units:g} um")

    def placed(rect):
        return (origin_x + dbu(rect[0]), origin_y + dbu(rect[1]), origin_x + dbu(rect[2]), origin_y + dbu(rect[3]))

    # signal pins: on a track of their layer across the edge, and each on a routed net to its own stub
    connected = {}
    for net, (connections, routed) in design["nets"].items():
        for instance, pin in connections:
            if instance == args.instance:
                connected[pin] = (net, connections, routed)
    counts = {}
    for pin, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        layer, rect = shapes[0]
        box = placed(rect)
        if rect[0] <= 0 or rect[2] >= width:
            side, axis, value = ("west" if rect[0] <= 0 else "east"), "Y", (box[1] + box[3]) // 2
        else:
            side, axis, value = "south", "X", (box[0] + box[2]) // 2
        counts[side] = counts.get(side, 0) + 1
        track = design["tracks"].get((layer, axis))
        if not track:
            faults.append(f"no {axis} tracks on {layer} for pin {pin}")
        elif not on_track(value, track):
            faults.append(f"pin {pin} on {layer} at {axis.lower()} = {value / units:g} um is off the top's "
                          f"{layer} tracks (pitch {track[2] / units:g} um)")
        if pin not in connected:
            faults.append(f"pin {pin} is on no net of the top")
            continue
        net, connections, routed = connected[pin]
        stubs = [instance for instance, _ in connections if instance not in (args.instance, "PIN")]
        if len(stubs) != 1 or not stubs[0].startswith(NEIGHBOURS[side] + "_"):
            faults.append(f"pin {pin} on net {net} reaches {stubs or 'no cell'}, not one {NEIGHBOURS[side]} stub")
        elif args.routed and not routed:
            faults.append(f"net {net} of pin {pin} is not routed")
    print("chip top check: signal pins " + ", ".join(f"{counts[side]} {side}" for side in sorted(counts)))

    # feed straps: each feed point under a TopMetal2 strap of its net, the strap joined by
    # TopVia2 cuts to the block's TopMetal1 strap of the same net, and no cut on the other rail
    straps = {}
    for net in ("VDD", "VSS"):
        straps[net] = [placed(rect) for layer, rect in pins.get(net, ("", []))[1] if layer == "TopMetal1"]
    for net in ("VDD", "VSS"):
        wires, net_vias = design["special"].get(net, ([], []))
        top_straps = [rect for layer, rect in wires if layer == "TopMetal2"]
        cuts = []
        for name, x, y in net_vias:
            layer, (left, bottom, right, top) = vias.get(name, ("", (0, 0, 0, 0)))
            if layer == "TopVia2":
                cuts.append((x + dbu(left), y + dbu(bottom), x + dbu(right), y + dbu(top)))
        other = "VSS" if net == "VDD" else "VDD"
        for cut in cuts:
            if any(overlap(cut, strap) for strap in straps[other]):
                faults.append(f"a {net} TopVia2 cut at ({cut[0] / units:g}, {cut[1] / units:g}) lands on a {other} strap")
        for strap in top_straps:
            if any(overlap(strap, rect) for layer, rect in design["special"].get(other, ([], []))[0]
                   if layer == "TopMetal2"):
                faults.append(f"a {net} TopMetal2 strap touches a {other} TopMetal2 strap")
        points = sources.get(net, [])
        if len(points) != 6:
            faults.append(f"{net} has {len(points)} feed points, not six")
        for layer, x, y in points:
            point = (origin_x + dbu(x), origin_y + dbu(y))
            under = [rect for rect in straps[net] if inside(point, rect)]
            wrong = [rect for rect in straps[other] if inside(point, rect)]
            above = [rect for rect in top_straps if inside(point, rect)]
            if layer != "TopMetal1" or not under or wrong:
                faults.append(f"feed point {net} ({x:g}, {y:g}) meets no {net} strap of the block on TopMetal1")
                continue
            if not above:
                faults.append(f"feed point {net} ({x:g}, {y:g}) is off the top's TopMetal2 straps of {net}")
                continue
            joined = [cut for cut in cuts if overlap(cut, under[0]) and overlap(cut, above[0])]
            if not joined:
                faults.append(f"the TopMetal2 strap over feed point {net} ({x:g}, {y:g}) has no TopVia2 to the block")
                continue
            print(f"chip top check: feed {net} ({x:g}, {y:g}) on the block's strap x {under[0][0] / units:g} to "
                  f"{under[0][2] / units:g}, TopMetal2 x {above[0][0] / units:g} to {above[0][2] / units:g}, "
                  f"{len(joined)} TopVia2 cuts")

    # router faults, those in the band round the block's edge counted apart
    if args.drc:
        try:
            report = open(args.drc).read()
        except OSError as error:
            print(f"chip top check: FAIL cannot read {args.drc}: {error}")
            return 1
        boxes = re.findall(r"bbox = \( (\S+), (\S+) \) - \( (\S+), (\S+) \) on Layer (\S+)", report)
        if report.count("violation type") != len(boxes):
            print(f"chip top check: FAIL {args.drc} has violations that were not parsed")
            return 1
        band = dbu(args.band)
        outer = (origin_x - band, origin_y - band, origin_x + dbu(width) + band, origin_y + dbu(height) + band)
        inner = (origin_x + band, origin_y + band, origin_x + dbu(width) - band, origin_y + dbu(height) - band)
        at_edge = 0
        for *rect, layer in boxes:
            rect = tuple(dbu(float(v)) for v in rect)
            if overlap(rect, outer) and not (inner[0] < rect[0] and rect[2] < inner[2]
                                             and inner[1] < rect[1] and rect[3] < inner[3]):
                at_edge += 1
        print(f"chip top check: router reports {len(boxes)} violations, {at_edge} within {args.band:g} um "
              f"of the block's edge")
        if boxes:
            faults.append(f"the router left {len(boxes)} violations ({at_edge} at the block's edge)")

    for fault in faults:
        print(f"chip top check: FAIL {fault}")
    print(f"chip top check: {'FAIL, %d faults' % len(faults) if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
