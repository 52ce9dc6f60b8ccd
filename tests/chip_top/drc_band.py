#!/usr/bin/env python3
"""Cut the band round the block's edge out of the top's GDS, and judge the DRC markers of that band."""

import argparse
import re
import sys
import xml.etree.ElementTree as tree


TOP_METAL2 = (134, 0)


def band_boxes(origin, size, half, margin):
    # four strips that meet without overlapping: west and east at full height, south and north between
    left, bottom = origin
    right, top = left + size[0], bottom + size[1]
    reach = half + margin
    return [
        (left - reach, bottom - reach, left + reach, top + reach),
        (right - reach, bottom - reach, right + reach, top + reach),
        (left + reach, bottom - reach, right - reach, bottom + reach),
        (left + reach, top - reach, right - reach, top + reach),
    ]


def cut(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"drc band: FAIL no cell {arguments.top} in {arguments.gds}")
        return 1
    origin, size = parse_pair(arguments.origin), parse_pair(arguments.size)
    boxes = [db.DBox(*box).to_itype(layout.dbu)
             for box in band_boxes(origin, size, arguments.half, arguments.margin)]
    band = layout.create_cell(arguments.band_cell)
    for index in layout.multi_clip(top.cell_index(), boxes):
        band.insert(db.CellInstArray(index, db.Trans()))
    if arguments.plant:
        x, y = parse_pair(arguments.plant)
        band.shapes(layout.layer(*TOP_METAL2)).insert(db.DBox(x, y, x + 1.0, y + 1.0).to_itype(layout.dbu))
        print(f"drc band: planted a 1 um square of TopMetal2 at ({x:g}, {y:g})")
    options = db.SaveLayoutOptions()
    options.select_cell(band.cell_index())
    layout.write(arguments.out, options)
    print(f"drc band: {arguments.band_cell} holds {arguments.half:g} um either side of the block's edge, "
          f"cut {arguments.margin:g} um wider")
    return 0


def judge(arguments):
    origin, size = parse_pair(arguments.origin), parse_pair(arguments.size)
    left, bottom = origin
    right, top = left + size[0], bottom + size[1]
    half = arguments.half
    try:
        root = tree.parse(arguments.report).getroot()
    except (OSError, tree.ParseError) as error:
        print(f"drc band: FAIL cannot read {arguments.report}: {error}")
        return 1
    checked = [name.text for name in root.findall("categories/category/name")]
    if not checked:
        print(f"drc band: FAIL {arguments.report} names no rule")
        return 1
    counted, at_cut = {}, 0
    if root.findtext("top-cell") != arguments.band_cell:
        print(f"drc band: FAIL {arguments.report} is not a report on {arguments.band_cell}")
        return 1
    for item in root.iter("item"):
        if item.findtext("cell") != arguments.band_cell:
            print(f"drc band: FAIL a marker of {item.findtext('category')} stands in cell {item.findtext('cell')}")
            return 1
        rule = item.find("category").text.strip("'")
        shape = item.find("values/value")
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", shape.text or "")] \
            if shape is not None else []
        if len(numbers) < 2:
            print(f"drc band: FAIL marker of {rule} has no shape")
            return 1
        xs, ys = numbers[0::2], numbers[1::2]
        # a marker counts when it lies within the band; beyond it the cut edge makes its own
        if max(outline_distance(x, y, left, bottom, right, top) for x, y in zip(xs, ys)) <= half:
            counted[rule] = counted.get(rule, 0) + 1
        else:
            at_cut += 1
    print(f"drc band: {len(checked)} rules run, {sum(counted.values())} markers within {half:g} um of the "
          f"block's edge, {at_cut} at the cut edges left out")
    for rule, count in sorted(counted.items()):
        print(f"drc band: FAIL {rule}: {count}")
    print(f"drc band: {'FAIL' if counted else 'PASS'}")
    return 1 if counted else 0


def outline_distance(x, y, left, bottom, right, top):
    if left <= x <= right and bottom <= y <= top:
        return min(x - left, right - x, y - bottom, top - y)
    dx = max(left - x, 0, x - right)
    dy = max(bottom - y, 0, y - top)
    return (dx * dx + dy * dy) ** 0.5


def parse_pair(text):
    first, second = text.split(",")
    return float(first), float(second)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["cut", "judge"])
    parser.add_argument("--origin", required=True, help="block origin x,y in um")
    parser.add_argument("--size", required=True, help="block width,height in um")
    parser.add_argument("--half", type=float, required=True, help="band width either side of the edge, um")
    parser.add_argument("--margin", type=float, default=5.0, help="extra width cut and left unjudged, um")
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--band-cell", default="chip_top_band")
    parser.add_argument("--out")
    parser.add_argument("--plant", help="x,y in um of a TopMetal2 square too narrow for the rules")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    return cut(arguments) if arguments.action == "cut" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
