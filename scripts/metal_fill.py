#!/usr/bin/env python3
"""Metal fill of Metal1 to Metal5 and TopMetal1, drawn in the design's top cell."""

import argparse
import fnmatch
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
PIN_DATATYPE = 2
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
GRID = 0.005


class Layer:
    def __init__(self, name, number, boxes, metal_space, fill_space, edge, trans_space, macro_keepout):
        self.name = name
        self.number = number
        self.boxes = boxes
        self.metal_space = metal_space
        self.fill_space = fill_space
        self.edge = edge
        self.trans_space = trans_space
        self.macro_keepout = macro_keepout


# Boxes (width, height in um) are placed largest first, and each later size fills what the
# earlier ones left. Metal1 to Metal3 stand only 0.5 um off the wiring, against the kit's
# 0.42, since wider keep-outs leave them at or under the 35% global minimum: between the
# cell rails a band of about 2.3 um is free for Metal1. Metal4 and Metal5 stand further
# off to keep coupling down. TopMetal1 keeps 3.05 um, as the kit's TopMetal filler does, whose
# notes report random markers at exactly 3.0 um. Every layer keeps at least its metal space
# off the die edge, clear of the chip's wiring beside the block.
LAYERS = [
    Layer("Metal1", 8, [(5.0, 2.0), (2.0, 2.0), (1.0, 1.0)], 0.5, 0.5, 1.0, 1.0, True),
    Layer("Metal2", 10, [(5.0, 5.0), (2.5, 2.5), (1.0, 1.0)], 0.5, 0.6, 1.0, 1.0, True),
    Layer("Metal3", 30, [(5.0, 5.0), (2.5, 2.5), (1.0, 1.0)], 0.5, 0.6, 1.0, 1.0, True),
    Layer("Metal4", 50, [(5.0, 5.0), (2.5, 2.5), (1.2, 1.2)], 0.7, 0.8, 1.0, 1.0, True),
    Layer("Metal5", 67, [(5.0, 5.0), (2.5, 2.5)], 0.8, 1.0, 1.0, 1.0, False),
    Layer("TopMetal1", 126, [(10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)], 3.05, 3.05, 3.05, 4.9, False),
]


def shapes(layout, top, layer, datatype, skip_cells=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    iterator = top.begin_shapes_rec(index)
    if skip_cells:
        iterator.unselect_cells(skip_cells)
    return iterator


def free_area(layout, top, layer, die, macros, macro_pattern, threads, tile):
    dbu = layout.dbu
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.frame = die.to_dtype(dbu)
    reach = max(layer.metal_space, layer.trans_space) + 1.0
    processor.tile_border(reach, reach)

    skip = macro_pattern if layer.macro_keepout else None
    inputs = []
    for number, datatype in enumerate((0, PIN_DATATYPE, FILL_DATATYPE, NOFILL_DATATYPE, SLIT_DATATYPE)):
        name = f"metal{number}"
        processor.input(name, shapes(layout, top, layer.number, datatype, skip))
        inputs.append(name)
    processor.input("trans", shapes(layout, top, *TRANS))
    processor.input("nofiller", shapes(layout, top, *NO_METAL_FILLER))

    # The die area and the macro keep-out go in as inputs, never as variables, because every
    # worker reads a variable's region in place and adding it to another region is not
    # thread-safe (vector::_M_range_insert now and then on four threads). The processor
    # holds no reference to its inputs, so they are kept here.
    space = int(round(layer.metal_space / dbu))
    edge = int(round(layer.edge / dbu))
    inside = db.Region(die.enlarged(-edge, -edge))
    blocked = macros.sized(space) if layer.macro_keepout else db.Region()
    processor.input("area", inside)
    processor.input("macros", blocked)
    processor.var("space", space)
    processor.var("trans_space", int(round(layer.trans_space / dbu)))
    free = db.Region()
    processor.output("free", free)
    processor.queue(
        f"var metal = {' + '.join(inputs)};"
        " var keep = metal.sized(space) + trans.sized(trans_space) + nofiller + macros;"
        " _output(free, (area & _tile) - keep)")
    processor.execute(f"free area of {layer.name}")
    free.merge()
    return free


def fill(layout, region, layer):
    dbu = layout.dbu
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.layer(layer.number, FILL_DATATYPE)
    holder = scratch.create_cell("HOLDER")
    gap = int(round(layer.fill_space / dbu))
    remaining = region
    for width, height in layer.boxes:
        w = int(round(width / dbu))
        h = int(round(height / dbu))
        cell = scratch.create_cell(f"FILL_{width}x{height}")
        cell.shapes(target).insert(db.Box(0, 0, w, h))
        rest = db.Region()
        holder.fill_region(remaining, cell.cell_index(), db.Box(0, 0, w, h),
                           db.Vector(w + gap, 0), db.Vector(0, h + gap), None,
                           rest, db.Vector(gap, gap), None)
        remaining = rest
    # copied, since a region built on an iterator still reads the scratch layout
    boxes = db.Region()
    boxes.insert(holder.begin_shapes_rec(target))
    placed = boxes.count()

    # each polygon of the free area is filled on its own pattern, so boxes of two polygons
    # that meet at a corner can come closer than the fill space: one box of each such pair goes
    close = boxes.space_check(gap, False, db.Metrics.Euclidian)
    if not close.is_empty():
        boxes = boxes.not_interacting(close.second_edges())

    # a polygon with a slanted edge can put its pattern off the manufacturing grid
    grid = int(round(GRID / dbu))
    on_grid = db.Region()
    for polygon in boxes.each():
        box = polygon.bbox()
        if not any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            on_grid.insert(box)
    dropped = placed - on_grid.count()
    boxes = on_grid
    return boxes, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top")
    parser.add_argument("--macros", default="RM_IHPSG13_*", help="cell name pattern of the macros")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layers", nargs="*", help="layer names, default all")
    args = parser.parse_args()

    started = time.time()
    layout = db.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"metal_fill: no cell {args.top} in {args.input}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        sys.exit(f"metal_fill: {len(tops)} top cells in {args.input}, name one with --top")
    if len(tops) != 1 or tops[0].cell_index() != top.cell_index():
        sys.exit(f"metal_fill: {top.name} is not the only top cell of {args.input}")
    die = top.bbox()

    macros = db.Region()
    for instance in top.each_inst():
        if fnmatch.fnmatchcase(layout.cell(instance.cell_index).name, args.macros):
            macros.insert(instance.bbox())
    macros.merge()
    print(f"metal_fill: {top.name} {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{macros.count()} macro outlines kept clear on Metal1 to Metal4")

    wanted = args.layers or [layer.name for layer in LAYERS]
    for layer in LAYERS:
        if layer.name not in wanted:
            continue
        begun = time.time()
        free = free_area(layout, top, layer, die, macros, args.macros, args.threads, args.tile)
        boxes, dropped = fill(layout, free, layer)
        index = layout.layer(layer.number, FILL_DATATYPE)
        top.shapes(index).insert(boxes)
        area = boxes.area() * layout.dbu ** 2
        print(f"metal_fill: {layer.name:9} {boxes.count():8d} boxes ({dropped} dropped), {area:11.0f} um2 "
              f"({100 * area / (die.area() * layout.dbu ** 2):5.2f}% of the die) in {time.time() - begun:.0f} s")

    layout.write(args.output)
    print(f"metal_fill: wrote {args.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
