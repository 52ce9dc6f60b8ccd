#!/usr/bin/env python3
"""Hold a filled GDS to the GDS it was filled from: the same cells and wiring, plus fill that keeps its rules."""

import argparse
import fnmatch
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
GRID = 0.005

# layer, fill width range, fill space, fill space to the layer's own shapes, macro keep-out
RULES = {
    "Metal1": (8, (1.0, 5.0), 0.42, 0.42, True),
    "Metal2": (10, (1.0, 5.0), 0.42, 0.42, True),
    "Metal3": (30, (1.0, 5.0), 0.42, 0.42, True),
    "Metal4": (50, (1.0, 5.0), 0.42, 0.42, True),
    "Metal5": (67, (1.0, 5.0), 0.42, 0.42, False),
    "TopMetal1": (126, (5.0, 10.0), 3.0, 3.0, False),
}
TOP_METAL2 = 134


class Differences:
    def __init__(self, diff):
        self.places = []
        self.cell = None
        self.layer = None
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.add(f"cell {cell.name} is missing")
        diff.on_cell_in_b_only = lambda cell: self.add(f"cell {cell.name} is new")
        diff.on_layer_in_a_only = lambda layer: self.add(f"layer {layer} is missing")
        diff.on_layer_in_b_only = lambda layer: self.add(f"layer {layer} is new")
        diff.on_begin_inst_differences = lambda: self.add(f"{self.cell}: instances differ")
        # one place a layer rather than one a shape, so that a wholesale change reads short
        for kind in ("box", "polygon", "path", "text", "edge"):
            setattr(diff, f"on_begin_{kind}_differences",
                    lambda kind=kind: self.add(f"{self.cell} {self.layer}: {kind} shapes differ"))
        diff.on_dbu_differs = lambda a, b: self.add(f"database units differ ({a}, {b})")

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, layer, index_a, index_b):
        self.layer = str(layer)

    def add(self, text):
        self.places.append(text)


def top_of(layout, name, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL cells: {path} has {len(tops)} top cells")
    if name and tops[0].name != name:
        raise SystemExit(f"FAIL cells: the top cell of {path} is {tops[0].name}, not {name}")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="the GDS before fill")
    parser.add_argument("--output", required=True, help="the filled GDS")
    parser.add_argument("--top")
    parser.add_argument("--macros", default="RM_IHPSG13_*")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    before = db.Layout()
    before.read(args.input)
    after = db.Layout()
    after.read(args.output)
    top_before = top_of(before, args.top, args.input)
    top_after = top_of(after, args.top or top_before.name, args.output)
    dbu = after.dbu
    failed = []

    def report(name, problems, passed):
        if problems:
            failed.append(name)
            print(f"FAIL {name}: {problems}")
        else:
            print(f"PASS {name}: {passed}")

    # fill of the output's top cell, less what the input already had; the output is
    # left with the input's fill only, for the comparison below
    fill = {}
    for name, (number, *_rest) in RULES.items():
        index = after.find_layer(number, FILL_DATATYPE)
        added = db.Region()
        if index is not None:
            added.insert(top_after.shapes(index))
            top_after.shapes(index).clear()
            old = before.find_layer(number, FILL_DATATYPE)
            if old is not None:
                earlier = db.Region()
                earlier.insert(top_before.shapes(old))
                lost = earlier - added
                if not lost.is_empty():
                    failed.append(name)
                    print(f"FAIL {name}: {lost.count()} fill shapes of the input are gone")
                added = added - earlier
                top_after.shapes(index).insert(top_before.shapes(old))
            elif top_after.begin_shapes_rec(index).at_end():
                after.delete_layer(index)
        fill[name] = added
    if all(region.is_empty() for region in fill.values()):
        failed.append("fill")
        print("FAIL fill: the output has no fill on any metal")

    # TopMetal2 stays free for the chip
    grown = []
    for index in after.layer_indexes():
        info = after.get_info(index)
        if info.layer != TOP_METAL2:
            continue
        old = before.find_layer(info)
        count = top_before.shapes(old).size() if old is not None else 0
        if top_after.shapes(index).size() != count:
            grown.append(str(info))
    report("topmetal2", f"the top cell's shapes on {', '.join(grown)} differ from the input's" if grown else "",
           "no shape added on TopMetal2")

    # the rest must equal the input: cells, instances and every shape
    diff = db.LayoutDiff()
    differences = Differences(diff)
    same = diff.compare(before, after, 0)
    places = differences.places or ["no place was reported"]
    report("wiring", "" if same else f"the output differs from the input besides the fill: {'; '.join(places[:5])}",
           f"{after.cells()} cells, their instances and shapes equal the input's")

    die = db.Region(top_before.bbox())
    macros = db.Region()
    for instance in top_after.each_inst():
        if fnmatch.fnmatchcase(after.cell(instance.cell_index).name, args.macros):
            macros.insert(instance.bbox())
    grid = int(round(GRID / dbu))

    for name, (number, (low, high), space, clearance, macro_keepout) in RULES.items():
        boxes = fill[name]
        problems = []
        if boxes.is_empty():
            print(f"PASS {name}: no fill")
            continue

        outside = boxes - die
        if not outside.is_empty():
            problems.append(f"{outside.count()} pieces outside the die")

        odd = [polygon for polygon in boxes.each()
               if not polygon.is_box()
               or min(polygon.bbox().width(), polygon.bbox().height()) < round(low / dbu)
               or max(polygon.bbox().width(), polygon.bbox().height()) > round(high / dbu)
               or any(value % grid for value in (polygon.bbox().left, polygon.bbox().bottom,
                                                 polygon.bbox().right, polygon.bbox().top))]
        if odd:
            problems.append(f"{len(odd)} shapes are not boxes of {low:g} to {high:g} um on the "
                            f"{GRID} um grid, such as {odd[0].bbox().to_dtype(dbu)}")

        close = boxes.space_check(int(round(space / dbu)), False, db.Metrics.Euclidian)
        if not close.is_empty():
            first = next(iter(close.each())).bbox().to_dtype(dbu)
            problems.append(f"{close.count()} fill pairs under {space} um apart, such as at {first}")

        if macro_keepout:
            on_macro = boxes.interacting(macros.sized(int(round(clearance / dbu)) - 1))
            if not on_macro.is_empty():
                problems.append(f"{on_macro.count()} boxes inside or within {clearance} um of a macro "
                                f"outline, such as {on_macro.bbox().to_dtype(dbu)}")

        # every drawn and pin shape of the layer, through the whole hierarchy
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = args.threads
        processor.tile_size(200.0, 200.0)
        processor.tile_border(clearance + 1.0, clearance + 1.0)
        processor.frame = top_after.dbbox()
        terms = []
        for datatype in (0, 2):
            index = after.find_layer(number, datatype)
            if index is None:
                continue
            iterator = top_after.begin_shapes_rec(index)
            if macro_keepout:
                iterator.unselect_cells(args.macros)
            processor.input(f"metal{datatype}", iterator)
            terms.append(f"metal{datatype}")
        if terms:
            processor.input("fill", boxes)
            processor.var("reach", int(round(clearance / dbu)) - 1)
            near = db.Region()
            processor.output("near", near)
            processor.queue(f"var metal = {' + '.join(terms)};"
                            " _output(near, fill.interacting(metal.sized(reach)) & _tile)")
            processor.execute(f"fill against {name}")
            near.merge()
            if not near.is_empty():
                problems.append(f"{near.count()} boxes touch the layer's shapes or stand under "
                                f"{clearance} um from them, such as at {near.bbox().to_dtype(dbu)}")

        report(name, "; ".join(problems),
               f"{boxes.count()} boxes, {boxes.area() * dbu * dbu:.0f} um2, clear of "
               f"{'the macros and ' if macro_keepout else ''}the wiring by {clearance} um")

    print(f"{'FAIL' if failed else 'PASS'} check_fill: {len(failed)} failed in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
