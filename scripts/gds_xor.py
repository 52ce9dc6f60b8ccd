#!/usr/bin/env python3
"""XOR of two GDS files, layer by layer, with the count of differing polygons."""

import argparse
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
FILL_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]


def read(path, name):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL cells: {path} has {len(tops)} top cells")
    if name and tops[0].name != name:
        sys.exit(f"FAIL cells: the top cell of {path} is {tops[0].name}, not {name}")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top")
    parser.add_argument("--all", action="store_true", help="every layer and datatype, not only the fill")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    first, first_top = read(args.first, args.top)
    second, second_top = read(args.second, args.top or first_top.name)
    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit(f"FAIL dbu: {first.dbu} and {second.dbu}")

    layers = [(name, db.LayerInfo(number, FILL_DATATYPE)) for name, number in FILL_LAYERS]
    if args.all:
        fill = {(info.layer, info.datatype) for _name, info in layers}
        others = set()
        for layout in (first, second):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if (info.layer, info.datatype) not in fill:
                    others.add((info.layer, info.datatype))
        layers += [("", db.LayerInfo(*key)) for key in sorted(others)]

    # deep regions keep the cell hierarchy, so the standard cells are compared once per
    # variant rather than once per instance. Texts are not compared, since a region drops them.
    store = db.DeepShapeStore()
    store.threads = args.threads
    failed = []
    total = 0
    print(f"{'layer':16} {'first':>10} {'second':>10} {'xor':>8}")
    for name, info in layers:
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(info)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        counts = [region.count() for region in regions]
        differing = (regions[0] ^ regions[1]).count()
        total += counts[0]
        label = f"{info.layer}/{info.datatype} {name}".strip()
        verdict = ""
        # the XOR merges, so a doubled shape shows only in the counts
        if differing or counts[0] != counts[1]:
            verdict = "  differ"
            failed.append(label)
        elif name and counts[0] == 0:
            verdict = "  no fill to compare"
            failed.append(label)
        print(f"{label:16} {counts[0]:10d} {counts[1]:10d} {differing:8d}{verdict}")

    print(f"{'FAIL' if failed else 'PASS'} gds_xor: {len(layers)} layers, {total} polygons, "
          f"{len(failed)} differ{': ' + ', '.join(failed) if failed else ''}, in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
