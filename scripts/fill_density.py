#!/usr/bin/env python3
"""Global and window densities of a GDS, with the windows and limits of the kit's density deck."""

import argparse
import json
import math
import os
import sys
import time

import klayout.db as db

RULES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout")
DEFAULT_RULES = os.path.join(RULES, "tech/drc/rule_decks/sg13g2_tech_default.json")
KIT_RULES = os.path.join(RULES, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json")

# material of each layer (added, taken off), then the deck's global and window rules as
# (minimum, maximum) pairs of rule names in its values file and in its report
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3")),
    ("GatPoly", [(5, 0), (5, 22)], [], ("GFil_g", None), None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], ("M1_j", "M1_k"), ("MFil_h", "MFil_k")),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], ("TM1_c", "TM1_d"), None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], ("TM2_c", "TM2_d"), None),
]
SHORT = {"Metal1": "M1", "Metal2": "M2", "Metal3": "M3", "Metal4": "M4", "Metal5": "M5"}


def deck_name(layer, rule):
    # the deck reports Mn_j of Metal3 as M3.j, and MFil_h of Metal3 as M3Fil.h
    if rule.startswith("Mn_"):
        return f"{SHORT[layer]}.{rule[3:]}"
    if rule.startswith("MFil_"):
        return f"{SHORT[layer]}Fil.{rule[5:]}"
    return rule.replace("_", ".")


def kit_rules():
    with open(DEFAULT_RULES) as handle:
        rules = json.load(handle)["drc_rules"]
    if os.path.exists(KIT_RULES):
        with open(KIT_RULES) as handle:
            rules.update(json.load(handle).get("drc_rules", {}))
    return rules


def deck_windows(chip, size, step):
    # a grid from the lower-left corner, a row and a column that end on the upper and right
    # edges where the grid falls short, and two windows from that corner; the deck keeps
    # only the windows that lie inside the chip
    count_x = max(1 + math.floor((chip.width() - size) / step), 1)
    count_y = max(1 + math.floor((chip.height() - size) / step), 1)
    need_top = chip.height() > size + (count_y - 1) * step
    need_right = chip.width() > size + (count_x - 1) * step
    corner_x = chip.left + max(chip.width() - size, 0)
    corner_y = chip.bottom + max(chip.height() - size, 0)
    xs = [chip.left + k * step for k in range(count_x)]
    ys = [chip.bottom + k * step for k in range(count_y)]
    windows = [(x, y) for x in xs for y in ys]
    if need_top:
        windows += [(chip.left + k * step, corner_y) for k in range(max(2, count_x))]
    if need_right:
        windows += [(corner_x, chip.bottom + k * step) for k in range(max(2, count_y))]
    if (need_top and chip.width() > size) or (need_right and chip.height() > size):
        windows += [(corner_x, corner_y), (corner_x, corner_y + step)]
    cut_x = (corner_x - chip.left) % step or step
    cut_y = (corner_y - chip.bottom) % step or step
    return windows, cut_x, cut_y


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", nargs="*", help="layer names, default all")
    parser.add_argument("--json", help="write the table here as well")
    args = parser.parse_args()

    started = time.time()
    rules = kit_rules()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    # the deck takes the layout's extent as the chip when it finds no prBoundary or seal
    boundaries = [layout.find_layer(189, 0), layout.find_layer(39, 4)]
    if any(index is not None and not top.begin_shapes_rec(index).at_end() for index in boundaries):
        sys.exit("FAIL the layout has a prBoundary (189/0) or seal boundary (39/4); "
                 "this script only knows the extent as the chip area")
    chip = top.dbbox()
    chip_area = chip.area()

    size = rules["MFil_h_w"]
    step = size / 2
    if rules["AFil_g_w"] != size:
        sys.exit("FAIL the Activ and metal windows differ in size")
    # tiles one step wide and cut once more where the upper and right windows start,
    # so that every window is a sum of tile parts
    windows, cut_x, cut_y = deck_windows(chip, size, step)
    tolerance = 1e-6
    windows = [(x, y) for x, y in windows
               if x + size <= chip.right + tolerance and y + size <= chip.top + tolerance]

    wanted = args.layers or [entry[0] for entry in LAYERS]
    unknown = set(wanted) - {entry[0] for entry in LAYERS}
    if unknown:
        sys.exit(f"FAIL unknown layers {sorted(unknown)}")

    rows = []
    failed = []
    for name, added, removed, global_rule, window_rule in LAYERS:
        if name not in wanted:
            continue
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = args.threads
        processor.tile_size(step, step)
        processor.tile_origin(chip.left, chip.bottom)
        processor.frame = chip
        terms = []
        for number, (gds_layer, datatype) in enumerate(added + removed):
            index = layout.find_layer(gds_layer, datatype)
            if index is None:
                index = layout.layer(gds_layer, datatype)
            processor.input(f"in{number}", top.begin_shapes_rec(index))
            terms.append(f"in{number}")
        material = " + ".join(terms[:len(added)])
        if removed:
            material = f"({material}) - ({' + '.join(terms[len(added):])})"
        processor.var("chip", db.Box(chip.to_itype(dbu)))
        processor.var("cut_x", int(round(cut_x / dbu)))
        processor.var("cut_y", int(round(cut_y / dbu)))
        receiver = Areas()
        processor.output("areas", receiver)
        processor.queue(
            f"var m = ({material}) & chip; var b = _tile.bbox;"
            " var xc = b.left + cut_x; var yc = b.bottom + cut_y;"
            " _output(areas, ["
            " (m & Box.new(b.left, b.bottom, xc, yc)).area,"
            " (m & Box.new(xc, b.bottom, b.right, yc)).area,"
            " (m & Box.new(b.left, yc, xc, b.top)).area,"
            " (m & Box.new(xc, yc, b.right, b.top)).area])")
        processor.execute(f"density of {name}")

        parts = {}
        for (ix, iy), values in receiver.values.items():
            left = chip.left + ix * step
            bottom = chip.bottom + iy * step
            xs = (left, left + cut_x, left + step)
            ys = (bottom, bottom + cut_y, bottom + step)
            for k, value in enumerate(values):
                i, j = k % 2, k // 2
                parts[(xs[i], ys[j], xs[i + 1], ys[j + 1])] = value * dbu * dbu
        expected = 4 * math.ceil(chip.width() / step - 1e-9) * math.ceil(chip.height() / step - 1e-9)
        if len(parts) != expected:
            sys.exit(f"FAIL {name}: the tiles gave {len(parts)} parts, expected {expected}")
        total = sum(parts.values())
        density = total / chip_area

        low = high = None
        if window_rule:
            ratios = []
            for x, y in windows:
                box = db.DBox(x, y, x + size, y + size)
                inside = sum(value for (l, b, r, t), value in parts.items()
                             if l >= box.left - tolerance and r <= box.right + tolerance
                             and b >= box.bottom - tolerance and t <= box.top + tolerance)
                ratios.append(inside / box.area())
            low, high = min(ratios), max(ratios)

        row = {"layer": name, "global": density, "window_min": low, "window_max": high}
        global_min = rules[global_rule[0]]
        global_max = rules[global_rule[1]] if global_rule[1] else None
        row["global_limits"] = [global_min, global_max]
        if density < global_min:
            failed.append(f"{deck_name(name, global_rule[0])} {name} global {100 * density:.2f}% < {100 * global_min:.0f}%")
        if global_max is not None and density > global_max:
            failed.append(f"{deck_name(name, global_rule[1])} {name} global {100 * density:.2f}% > {100 * global_max:.0f}%")
        if window_rule:
            window_min, window_max = rules[window_rule[0]], rules[window_rule[1]]
            row["window_limits"] = [window_min, window_max]
            if low < window_min:
                failed.append(f"{deck_name(name, window_rule[0])} {name} window {100 * low:.2f}% < {100 * window_min:.0f}%")
            if high > window_max:
                failed.append(f"{deck_name(name, window_rule[1])} {name} window {100 * high:.2f}% > {100 * window_max:.0f}%")
        rows.append(row)

    def percent(value):
        return "--" if value is None else f"{100 * value:6.2f}"

    print(f"{args.gds} ({args.top}), chip {chip.width():.2f} x {chip.height():.2f} um, "
          f"{len(windows)} windows of {size:.0f} um")
    print(f"{'layer':10} {'global %':>9} {'limits %':>10} {'win min %':>10} {'win max %':>10} {'limits %':>10}")
    for row in rows:
        limits = "-".join("%.0f" % (100 * v) if v is not None else "" for v in row["global_limits"])
        window = "-".join("%.0f" % (100 * v) for v in row.get("window_limits", [])) or "--"
        print(f"{row['layer']:10} {percent(row['global']):>9} {limits:>10} "
              f"{percent(row['window_min']):>10} {percent(row['window_max']):>10} {window:>10}")
    for line in failed:
        print(f"FAIL {line}")
    print(f"{len(rows)} layers in {time.time() - started:.0f} s")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"gds": args.gds, "rows": rows, "failed": failed}, handle, indent=1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
