#!/usr/bin/env python3
"""Draw the global router's use of the die as a PNG.

Each gcell is shaded by the share of its tracks that the route guides take,
horizontal layers in red and vertical layers in blue, over the capacity that
the layer adjustments leave. Gcell edges that the router reported as over
capacity are drawn in white, and the macros as grey outlines.
"""

import argparse
import re
import struct
import zlib

import numpy as np

HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
VERTICAL = {"Metal2", "Metal4"}


def read_def(path, masters):
    units = 1000
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in masters:
                    width, height = masters[match.group(2)]
                    if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, macros, units


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_guides(path, units):
    boxes = []
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                x0, y0, x1, y1 = (int(match.group(index)) / units for index in range(1, 5))
                boxes.append((x0, y0, x1, y1, match.group(5)))
    if not boxes:
        raise SystemExit(f"{path}: no route guides")
    return boxes


def read_overflow(path):
    edges = []
    with open(path) as handle:
        for line in handle:
            if "bbox" in line:
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", line)]
                edges.append(numbers[:4])
    return edges


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--adjustments", nargs="*", default=[],
                        help="LAYER SHARE pairs, as set_global_routing_layer_adjustment takes them")
    parser.add_argument("--pitch", nargs="*", default=["Metal1", "0.42", "Metal2", "0.48", "Metal3", "0.42",
                                                       "Metal4", "0.48", "Metal5", "0.42"])
    parser.add_argument("--scale", type=int, default=1, help="pixels a gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros, units = read_def(args.def_file, read_lef_sizes(args.lef))
    boxes = read_guides(args.guides, units)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    columns = int(np.ceil(die[0] / gcell))
    rows = int(np.ceil(die[1] / gcell))

    adjustment = dict(zip(args.adjustments[::2], map(float, args.adjustments[1::2])))
    pitch = dict(zip(args.pitch[::2], map(float, args.pitch[1::2])))
    capacity = {"H": 0.0, "V": 0.0}
    for layer, step in pitch.items():
        tracks = gcell / step * (1.0 - adjustment.get(layer, 0.0))
        capacity["H" if layer in HORIZONTAL else "V"] += tracks

    demand = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    for x0, y0, x1, y1, layer in boxes:
        if layer not in HORIZONTAL and layer not in VERTICAL:
            continue
        kind = "H" if layer in HORIZONTAL else "V"
        column_span = slice(int(x0 / gcell + 1e-6), max(int(x1 / gcell - 1e-6), int(x0 / gcell + 1e-6)) + 1)
        row_span = slice(int(y0 / gcell + 1e-6), max(int(y1 / gcell - 1e-6), int(y0 / gcell + 1e-6)) + 1)
        demand[kind][row_span, column_span] += 1

    image = np.full((rows, columns, 3), 16, dtype=np.uint8)
    red = np.clip(demand["H"] / capacity["H"], 0, 1)
    blue = np.clip(demand["V"] / capacity["V"], 0, 1)
    image[..., 0] = np.maximum(image[..., 0], (red * 255).astype(np.uint8))
    image[..., 2] = np.maximum(image[..., 2], (blue * 255).astype(np.uint8))

    for x0, y0, x1, y1 in macros:
        left, right = int(x0 / gcell), min(int(x1 / gcell), columns - 1)
        bottom, top = int(y0 / gcell), min(int(y1 / gcell), rows - 1)
        image[bottom:top + 1, [left, right]] = 140
        image[[bottom, top], left:right + 1] = 140

    overflow = read_overflow(args.report)
    for x0, y0, x1, y1 in overflow:
        image[int(y0 / gcell):int(y1 / gcell) + 1, int(x0 / gcell):int(x1 / gcell) + 1] = 255

    image = np.repeat(np.repeat(image[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.out, np.ascontiguousarray(image))
    print(f"{len(boxes)} guides on {columns} x {rows} gcells of {gcell:.2f} um, "
          f"peak use {red.max():.0%} horizontal and {blue.max():.0%} vertical, "
          f"{len(overflow)} gcell edges over capacity, drawn to {args.out}")


if __name__ == "__main__":
    main()
