#!/usr/bin/env python3
"""Map of the static drop of one rail over the die, from the drop analysis's voltage file."""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

# 5 x 7 glyphs for the tick labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}
# viridis at five points
COLOURS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
EMPTY = (200, 200, 200)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


class MapError(Exception):
    pass


def read_die(path):
    """Die corners in um from the DEF's header."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise MapError(f"{path} has no UNITS and rectangular DIEAREA ahead of its COMPONENTS")


def read_voltages(path, supply):
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise MapError(f"{path} is not a voltage file of the drop analysis")
    if len(rows) < 2:
        raise MapError(f"{path} has no node")
    try:
        x = numpy.array([float(row[3]) for row in rows[1:]])
        y = numpy.array([float(row[4]) for row in rows[1:]])
        volts = numpy.array([float(row[5]) for row in rows[1:]])
    except (IndexError, ValueError):
        raise MapError(f"{path} has an unreadable row")
    drop = supply - volts if supply > 0 else volts
    return x, y, 1e3 * drop


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).round().astype(numpy.uint8)


def text(image, left, top, string, scale=2):
    for character in string:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[top + row * scale:top + (row + 1) * scale,
                          left + column * scale:left + (column + 1) * scale] = INK
        left += 6 * scale
    return left


def text_width(string, scale=2):
    return len(string) * 6 * scale - scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of analyze_power_grid")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its die")
    parser.add_argument("--supply", type=float, required=True, help="the rail's voltage, 0 for ground")
    parser.add_argument("--sources", help="the rail's feed points, drawn as white squares")
    parser.add_argument("--bin-um", type=float, default=10.0)
    parser.add_argument("--pixels", type=int, default=4, help="pixels a bin")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour bar; default the worst")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        x0, y0, x1, y1 = read_die(arguments.def_file)
        x, y, drop = read_voltages(arguments.voltages, arguments.supply)
    except (OSError, MapError) as error:
        print(f"drop_map: cannot draw: {error}")
        return 2
    outside = (x < x0) | (x > x1) | (y < y0) | (y > y1)
    if outside.any():
        print(f"drop_map: cannot draw: {outside.sum()} nodes lie outside the die")
        return 2

    # worst drop in each bin, north up
    columns = int(numpy.ceil((x1 - x0) / arguments.bin_um))
    rows = int(numpy.ceil((y1 - y0) / arguments.bin_um))
    column = numpy.minimum(((x - x0) / arguments.bin_um).astype(int), columns - 1)
    row = rows - 1 - numpy.minimum(((y - y0) / arguments.bin_um).astype(int), rows - 1)
    worst = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(worst, row * columns + column, drop)
    worst = worst.reshape(rows, columns)
    top = arguments.scale_mv or float(drop.max())
    if top <= 0:
        print("drop_map: cannot draw: the rail has no drop")
        return 2
    cells = numpy.empty((rows, columns, 3), numpy.uint8)
    cells[:] = EMPTY
    filled = worst > -numpy.inf
    cells[filled] = colour(worst[filled] / top)
    plot = numpy.repeat(numpy.repeat(cells, arguments.pixels, axis=0), arguments.pixels, axis=1)
    per_um = arguments.pixels / arguments.bin_um

    def place(px, py):
        return int(round((px - x0) * per_um)), int(round(rows * arguments.pixels - (py - y0) * per_um))

    # feed points and the worst node
    if arguments.sources:
        with open(arguments.sources) as handle:
            for line in handle:
                if line.strip():
                    sx, sy = (float(value) for value in line.split(",")[:2])
                    cx, cy = place(sx, sy)
                    plot[max(cy - 5, 0):cy + 6, max(cx - 5, 0):cx + 6] = (255, 255, 255)
                    plot[max(cy - 3, 0):cy + 4, max(cx - 3, 0):cx + 4] = INK
    worst_node = int(numpy.argmax(drop))
    cx, cy = place(x[worst_node], y[worst_node])
    height, width, _ = plot.shape
    for radius, shade in ((12, (255, 255, 255)), (10, (220, 0, 0)), (8, (255, 255, 255))):
        angle = numpy.linspace(0, 2 * numpy.pi, 400)
        ring_x = numpy.clip((cx + radius * numpy.cos(angle)).round().astype(int), 0, width - 1)
        ring_y = numpy.clip((cy + radius * numpy.sin(angle)).round().astype(int), 0, height - 1)
        plot[ring_y, ring_x] = shade

    # frame, axes in um and the colour bar in mV
    left, bottom, right, above = 70, 50, 130, 20
    image = numpy.empty((height + above + bottom, width + left + right, 3), numpy.uint8)
    image[:] = BACKGROUND
    image[above:above + height, left:left + width] = plot
    image[above - 1, left - 1:left + width + 1] = INK
    image[above + height, left - 1:left + width + 1] = INK
    image[above - 1:above + height + 1, left - 1] = INK
    image[above - 1:above + height + 1, left + width] = INK
    for tick in numpy.arange(0, x1 - x0 + 1, 500):
        px = left + int(round(tick * per_um))
        image[above + height:above + height + 6, px] = INK
        label = f"{tick:.0f}"
        text(image, px - text_width(label) // 2, above + height + 10, label)
    for tick in numpy.arange(0, y1 - y0 + 1, 500):
        py = above + height - int(round(tick * per_um))
        image[py, left - 6:left] = INK
        label = f"{tick:.0f}"
        text(image, left - 10 - text_width(label), py - 7, label)
    text(image, left + width - text_width("um"), above + height + 30, "um")
    bar_left = left + width + 20
    for py in range(height):
        image[above + py, bar_left:bar_left + 20] = colour(numpy.array(1.0 - py / (height - 1)))
    for step in range(5):
        value = top * step / 4
        py = above + height - 1 - int(round((height - 1) * step / 4))
        image[py, bar_left + 20:bar_left + 26] = INK
        text(image, bar_left + 30, max(py - 7, 0), f"{value:.2f}")
    text(image, bar_left + 30, above + height + 10, "mV")

    write_png(arguments.output, image)
    print(f"drop_map: {len(drop)} nodes, worst {drop[worst_node]:.3f} mV at ({x[worst_node]:.2f}, "
          f"{y[worst_node]:.2f}) um, scale 0 to {top:.3f} mV, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
