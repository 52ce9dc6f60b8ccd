#!/usr/bin/env python3
"""Picture of a routed floorplan and its main data flow, drawn from the DEF and the LEFs."""

import argparse
import fnmatch
import hashlib
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

# 5 x 9 glyphs, rows 7 and 8 below the baseline
GLYPH_ROWS = """
a ..... ..... .###. ....# .#### #...# .#### ..... .....
b #.... #.... #.##. ##..# #...# #...# ####. ..... .....
c ..... ..... .###. #.... #.... #...# .###. ..... .....
d ....# ....# .##.# #..## #...# #...# .#### ..... .....
e ..... ..... .###. #...# ##### #.... .###. ..... .....
f ..##. .#..# .#... ###.. .#... .#... .#... ..... .....
g ..... ..... .#### #...# #...# #...# .#### ....# .###.
h #.... #.... #.##. ##..# #...# #...# #...# ..... .....
i ..#.. ..... .##.. ..#.. ..#.. ..#.. .###. ..... .....
j ...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..
k #.... #.... #..#. #.#.. ##... #.#.. #..#. ..... .....
l .##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###. ..... .....
m ..... ..... ##.#. #.#.# #.#.# #.#.# #.#.# ..... .....
n ..... ..... #.##. ##..# #...# #...# #...# ..... .....
o ..... ..... .###. #...# #...# #...# .###. ..... .....
p ..... ..... ####. #...# #...# #...# ####. #.... #....
q ..... ..... .#### #...# #...# #...# .#### ....# ....#
r ..... ..... #.##. ##..# #.... #.... #.... ..... .....
s ..... ..... .#### #.... .###. ....# ####. ..... .....
t .#... .#... ###.. .#... .#... .#..# ..##. ..... .....
u ..... ..... #...# #...# #...# #..## .##.# ..... .....
v ..... ..... #...# #...# #...# .#.#. ..#.. ..... .....
w ..... ..... #...# #...# #.#.# #.#.# .#.#. ..... .....
x ..... ..... #...# .#.#. ..#.. .#.#. #...# ..... .....
y ..... ..... #...# #...# #...# #...# .#### ....# .###.
z ..... ..... ##### ...#. ..#.. .#... ##### ..... .....
A .###. #...# #...# ##### #...# #...# #...# ..... .....
B ####. #...# #...# ####. #...# #...# ####. ..... .....
C .###. #...# #.... #.... #.... #...# .###. ..... .....
D ####. #...# #...# #...# #...# #...# ####. ..... .....
E ##### #.... #.... ####. #.... #.... ##### ..... .....
F ##### #.... #.... ####. #.... #.... #.... ..... .....
G .###. #...# #.... #.### #...# #...# .#### ..... .....
H #...# #...# #...# ##### #...# #...# #...# ..... .....
I .###. ..#.. ..#.. ..#.. ..#.. ..#.. .###. ..... .....
J ..### ...#. ...#. ...#. ...#. #..#. .##.. ..... .....
K #...# #..#. #.#.. ##... #.#.. #..#. #...# ..... .....
L #.... #.... #.... #.... #.... #.... ##### ..... .....
M #...# ##.## #.#.# #.#.# #...# #...# #...# ..... .....
N #...# #...# ##..# #.#.# #..## #...# #...# ..... .....
O .###. #...# #...# #...# #...# #...# .###. ..... .....
P ####. #...# #...# ####. #.... #.... #.... ..... .....
Q .###. #...# #...# #...# #.#.# #..#. .##.# ..... .....
R ####. #...# #...# ####. #.#.. #..#. #...# ..... .....
S .#### #.... #.... .###. ....# ....# ####. ..... .....
T ##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#.. ..... .....
U #...# #...# #...# #...# #...# #...# .###. ..... .....
V #...# #...# #...# #...# #...# .#.#. ..#.. ..... .....
W #...# #...# #...# #.#.# #.#.# #.#.# .#.#. ..... .....
X #...# #...# .#.#. ..#.. .#.#. #...# #...# ..... .....
Y #...# #...# .#.#. ..#.. ..#.. ..#.. ..#.. ..... .....
Z ##### ....# ...#. ..#.. .#... #.... ##### ..... .....
0 .###. #...# #..## #.#.# ##..# #...# .###. ..... .....
1 ..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###. ..... .....
2 .###. #...# ....# ...#. ..#.. .#... ##### ..... .....
3 ####. ....# ....# .###. ....# ....# ####. ..... .....
4 ...#. ..##. .#.#. #..#. ##### ...#. ...#. ..... .....
5 ##### #.... ####. ....# ....# #...# .###. ..... .....
6 ..##. .#... #.... ####. #...# #...# .###. ..... .....
7 ##### ....# ...#. ..#.. .#... .#... .#... ..... .....
8 .###. #...# #...# .###. #...# #...# .###. ..... .....
9 .###. #...# #...# .#### ....# ...#. .##.. ..... .....
. ..... ..... ..... ..... ..... .##.. .##.. ..... .....
, ..... ..... ..... ..... ..... .##.. ..#.. .#... .....
: ..... .##.. .##.. ..... .##.. .##.. ..... ..... .....
- ..... ..... ..... .###. ..... ..... ..... ..... .....
_ ..... ..... ..... ..... ..... ..... ..... ##### .....
( ...#. ..#.. .#... .#... .#... ..#.. ...#. ..... .....
) .#... ..#.. ...#. ...#. ...#. ..#.. .#... ..... .....
[ .###. .#... .#... .#... .#... .#... .###. ..... .....
] .###. ...#. ...#. ...#. ...#. ...#. .###. ..... .....
/ ....# ...#. ...#. ..#.. .#... .#... #.... ..... .....
* ..... ..#.. #.#.# .###. #.#.# ..#.. ..... ..... .....
+ ..... ..#.. ..#.. ##### ..#.. ..#.. ..... ..... .....
= ..... ..... ##### ..... ##### ..... ..... ..... .....
"""
GLYPHS = {}
for glyph_line in GLYPH_ROWS.strip().splitlines():
    glyph_key, *glyph_bits = glyph_line.split()
    GLYPHS[glyph_key] = numpy.array([[bit == "#" for bit in row] for row in glyph_bits])
GLYPHS[" "] = numpy.zeros((9, 5), bool)

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
EDGES = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}

WHITE = (255, 255, 255)
INK = (35, 35, 35)
CORE = (249, 248, 245)
CELLS = (196, 190, 178)
MACRO = (178, 198, 224)
MACRO_EDGE = (70, 88, 118)
PIN_EDGE = (20, 40, 100)
CHANNEL = (216, 229, 247)
REGION = (40, 150, 75)
REGION_TEXT = (25, 110, 50)
SUPPLY = {"VDD": (215, 40, 40), "VSS": (40, 80, 215)}
FLOW = (235, 120, 0)
FLOW_TEXT = (175, 75, 0)
PIN = (60, 60, 60)


class PictureError(Exception):
    pass


# reading

def read_lefs(paths):
    """Size, class and pin edge (in the cell's own frame) of every LEF macro."""
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise PictureError(f"cannot read the LEF {path}: {error.strerror}")
        with handle:
            name = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    cells[name] = {"size": None, "class": None, "pins": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and cells[name]["class"] is None:
                    cells[name]["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"use": "SIGNAL", "centres": []}
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT" and len(words) >= 5:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pin["centres"].append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] != "PORT":
                    if pin["use"] == "SIGNAL":
                        cells[name]["pins"].extend(pin["centres"])
                    pin = None
                elif words == ["END", name]:
                    name = None
    for cell in cells.values():
        cell["pin_edge"] = pin_edge(cell)
    return cells


def pin_edge(cell):
    if cell["size"] is None or not cell["pins"]:
        return None
    width, height = cell["size"]
    votes = dict.fromkeys(EDGES, 0)
    for x, y in cell["pins"]:
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get)


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def read_def(path):
    design = {"name": None, "units": None, "die": None, "regions": {}, "components": [], "pins": [],
              "straps": []}
    section = None
    entry = ""
    strap = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    component = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise PictureError(f"cannot read the DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    design["name"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = numbers(line)
                    if len(values) == 4:
                        design["die"] = values
                elif re.match(r"(REGIONS|COMPONENTS|PINS|SPECIALNETS) ", line):
                    section = line.split()[0]
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END " + section):
                section = None
                continue

            # region and pin entries run over several lines up to their semicolon
            if section in ("REGIONS", "PINS"):
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                text, entry = entry, ""
                if section == "REGIONS":
                    name = text.split()[1]
                    values = numbers(text.split(None, 2)[2].split("+")[0])
                    boxes = [values[index:index + 4] for index in range(0, len(values) - 3, 4)]
                    design["regions"][name] = boxes
                else:
                    use = re.search(r"USE (\S+)", text)
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
                    if place and (use is None or use.group(1) == "SIGNAL"):
                        design["pins"].append((text.split()[1].replace("\\", ""),
                                               int(place.group(1)), int(place.group(2))))
            elif section == "COMPONENTS":
                match = component.match(line.strip())
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "SPECIALNETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                match = strap.search(line)
                if match:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"].append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    if not design["units"] or not design["die"]:
        raise PictureError(f"{path} has no UNITS or rectangular DIEAREA")
    return design


def read_feeds(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise PictureError(f"no [power.sources] in {path}: {error}")
    return [(net, x, y) for net, points in sources.items() for _, x, y in points]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# floorplan from the DEF

def placed_box(cell, x, y, orient):
    width, height = cell["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def facing(cell, orient):
    if cell["pin_edge"] is None:
        return None
    a, b, c, d = ORIENTATIONS[orient]
    dx, dy = EDGES[cell["pin_edge"]]
    turned = (a * dx + b * dy, c * dx + d * dy)
    return next(edge for edge, vector in EDGES.items() if vector == turned)


def pins_named(pins, prefix):
    found = [pin for pin in pins if pin[0].startswith(prefix)]
    if not found:
        raise PictureError(f"the DEF has no pin {prefix}*")
    return found


def floorplan(design, cells, arguments):
    scale = design["units"]
    plan = {"die": tuple(value / scale for value in design["die"])}

    macros = []
    for name, master, x, y, orient in design["components"]:
        cell = cells.get(master)
        if cell and cell["class"] == "BLOCK" and cell["size"]:
            macros.append({"name": name, "box": placed_box(cell, x / scale, y / scale, orient),
                           "facing": facing(cell, orient), "label": name.split(".")[-1]})
    if not macros:
        raise PictureError("the DEF places no macro of CLASS BLOCK from the LEFs")

    # lanes by channel, the history pair on its own
    lane_pattern = re.compile(arguments.lane_pattern)
    groups = {}
    for macro in macros:
        lane = lane_pattern.search(macro["name"])
        if lane:
            index = int(lane.group(1))
            macro["lane"] = index * arguments.channel_lanes + int(lane.group(2))
            macro["label"] = f"lane {macro['lane']}"
            groups.setdefault(("channel", index), []).append(macro)
        elif fnmatch.fnmatchcase(macro["name"], arguments.history_pattern):
            macro["label"] = "history " + macro["name"].split(".")[-2].removeprefix("u_sram_")
            groups.setdefault(("aligner", 0), []).append(macro)

    # a channel runs between the macros that face north and those above them that face south
    channels = []
    for (kind, index), members in sorted(groups.items()):
        below = [macro["box"] for macro in members if macro["facing"] == "north"]
        above = [macro["box"] for macro in members if macro["facing"] == "south"]
        if not below or not above:
            raise PictureError(f"{kind} {index}: its macros do not face each other across a channel")
        bottom = max(box[3] for box in below)
        top = min(box[1] for box in above)
        if top <= bottom:
            raise PictureError(f"{kind} {index}: the macros facing north stand above those facing south")
        left = min(macro["box"][0] for macro in members)
        right = max(macro["box"][2] for macro in members)
        lanes = sorted(macro["lane"] for macro in members if "lane" in macro)
        channels.append({"kind": kind, "index": index, "box": (left, bottom, right, top), "lanes": lanes})
    plan["channels"] = [channel for channel in channels if channel["kind"] == "channel"]
    aligner = [channel for channel in channels if channel["kind"] == "aligner"]
    if not plan["channels"] or not aligner:
        raise PictureError(f"found {len(plan['channels'])} lane channels and {len(aligner)} aligner channels")
    plan["aligner"] = aligner[0]["box"]
    plan["macros"] = macros

    plan["regions"] = {name: [(min(box[0], box[2]) / scale, min(box[1], box[3]) / scale,
                               max(box[0], box[2]) / scale, max(box[1], box[3]) / scale) for box in boxes]
                       for name, boxes in design["regions"].items()}
    if not plan["regions"]:
        raise PictureError("the DEF has no REGIONS")
    if arguments.strip_region not in plan["regions"]:
        raise PictureError(f"the DEF has no region {arguments.strip_region}")

    # only the wide straps, not the mesh between them
    plan["spines"] = [(net, x0 / scale, width / scale, min(y0, y1) / scale, max(y0, y1) / scale)
                      for net, layer, width, x0, y0, x1, y1 in design["straps"]
                      if layer == arguments.spine_layer and width / scale >= arguments.spine_width and x0 == x1]
    for supply in SUPPLY:
        if not any(spine[0] == supply for spine in plan["spines"]):
            raise PictureError(f"{supply} has no {arguments.spine_layer} strap of {arguments.spine_width:g} um "
                               "or wider")

    plan["pins"] = [(name, x / scale, y / scale) for name, x, y in design["pins"]]
    plan["flow_pins"] = {prefix: pins_named(plan["pins"], prefix) for prefix in ("fe_", "eq_res_", "cfg_", "clk")}
    return plan


def density(design, cells, fill, die, step):
    scale = design["units"]
    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    centres_x, centres_y, areas = [], [], []
    for _, master, x, y, _ in design["components"]:
        cell = cells.get(master)
        if not cell or cell["class"] != "CORE" or not cell["size"]:
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill):
            continue
        width, height = cell["size"]
        centres_x.append(x / scale + width / 2)
        centres_y.append(y / scale + height / 2)
        areas.append(width * height)
    if not areas:
        raise PictureError("the DEF places no standard cell from the LEFs")
    column = numpy.clip(((numpy.array(centres_x) - die[0]) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((numpy.array(centres_y) - die[1]) / step).astype(int), 0, rows - 1)
    total = numpy.zeros(rows * columns)
    numpy.add.at(total, row * columns + column, areas)

    # averaged over five bins each way, because single bins alias against the pixels
    total = total.reshape(rows, columns) / (step * step)
    reach = 2
    padded = numpy.pad(total, reach, mode="edge")
    smooth = sum(padded[dy:dy + rows, dx:dx + columns] for dy in range(2 * reach + 1) for dx in range(2 * reach + 1))
    return smooth / (2 * reach + 1) ** 2, len(areas)


def bilinear(grid, rows, columns):
    rows = numpy.clip(rows, 0, grid.shape[0] - 1)
    columns = numpy.clip(columns, 0, grid.shape[1] - 1)
    row = numpy.minimum(rows.astype(int), grid.shape[0] - 2)
    column = numpy.minimum(columns.astype(int), grid.shape[1] - 2)
    down = (rows - row)[:, None]
    across = (columns - column)[None, :]
    row = row[:, None]
    column = column[None, :]
    return ((grid[row, column] * (1 - across) + grid[row, column + 1] * across) * (1 - down)
            + (grid[row + 1, column] * (1 - across) + grid[row + 1, column + 1] * across) * down)


# drawing

class Canvas:
    """RGB at a multiple of the picture's resolution, averaged down at the end to smooth the edges."""

    def __init__(self, width, height, factor=3):
        self.factor = factor
        self.pixels = numpy.empty((height * factor, width * factor, 3))
        self.pixels[:] = WHITE

    def window(self, left, top, right, bottom):
        height, width, _ = self.pixels.shape
        x0 = max(int(round(left * self.factor)), 0)
        x1 = min(int(round(right * self.factor)), width)
        y0 = max(int(round(top * self.factor)), 0)
        y1 = min(int(round(bottom * self.factor)), height)
        return x0, y0, x1, y1

    def blend(self, x0, y0, x1, y1, colour, weight):
        weight = weight[..., None]
        region = self.pixels[y0:y1, x0:x1]
        region[:] = region * (1 - weight) + numpy.array(colour, float) * weight

    def box(self, left, top, right, bottom, colour, alpha=1.0, pattern=None):
        x0, y0, x1, y1 = self.window(left, top, right, bottom)
        if x1 <= x0 or y1 <= y0:
            return
        weight = numpy.full((y1 - y0, x1 - x0), alpha)
        if pattern is not None:
            ys, xs = numpy.mgrid[y0:y1, x0:x1]
            weight = weight * pattern(xs / self.factor, ys / self.factor)
        self.blend(x0, y0, x1, y1, colour, weight)

    def frame(self, left, top, right, bottom, colour, width=1.0):
        self.box(left, top, right, top + width, colour)
        self.box(left, bottom - width, right, bottom, colour)
        self.box(left, top, left + width, bottom, colour)
        self.box(right - width, top, right, bottom, colour)

    def polygon(self, points, colour, alpha=1.0):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        x0, y0, x1, y1 = self.window(min(xs), min(ys), max(xs) + 1, max(ys) + 1)
        if x1 <= x0 or y1 <= y0:
            return
        grid_y, grid_x = numpy.mgrid[y0:y1, x0:x1]
        px = (grid_x + 0.5) / self.factor
        py = (grid_y + 0.5) / self.factor
        inside = numpy.zeros(px.shape, bool)
        for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
            if ay == by:
                continue
            crosses = (ay > py) != (by > py)
            at = ax + (py - ay) * (bx - ax) / (by - ay)
            inside ^= crosses & (px < at)
        self.blend(x0, y0, x1, y1, colour, inside * alpha)

    def disc(self, x, y, radius, colour):
        angles = numpy.linspace(0, 2 * numpy.pi, 24, endpoint=False)
        self.polygon([(x + radius * numpy.cos(angle), y + radius * numpy.sin(angle)) for angle in angles], colour)

    def arrows(self, arrows, halo=WHITE):
        """Each arrow is (points, colour, width, head, heads at both ends). A head of 0 draws a plain line."""
        # every halo goes first, so that lines that meet are not cut by each other's halo
        for grow in (2.0, 0.0):
            for points, colour, width, head, both in arrows:
                for polygon in arrow_polygons(points, width, head, both, grow):
                    self.polygon(polygon, halo if grow else colour)

    def image(self):
        f = self.factor
        height, width, _ = self.pixels.shape
        small = self.pixels.reshape(height // f, f, width // f, f, 3).mean(axis=(1, 3))
        return small.round().clip(0, 255).astype(numpy.uint8)


def arrow_polygons(points, width, head, both, grow):
    path = list(points)
    polygons = []
    for index in ([len(path) - 1, 0] if both else [len(path) - 1]) if head else []:
        tip = path[index]
        back = path[index - 1] if index else path[1]
        length = numpy.hypot(tip[0] - back[0], tip[1] - back[1])
        ux, uy = (tip[0] - back[0]) / length, (tip[1] - back[1]) / length
        half = head * 0.45 + grow
        base_x, base_y = tip[0] - ux * (head + grow), tip[1] - uy * (head + grow)
        polygons.append([(tip[0] + ux * grow * 1.6, tip[1] + uy * grow * 1.6),
                         (base_x - uy * half, base_y + ux * half), (base_x + uy * half, base_y - ux * half)])
        path[index] = (tip[0] - ux * head * 0.7, tip[1] - uy * head * 0.7)
    half = width / 2 + grow
    for (ax, ay), (bx, by) in zip(path, path[1:]):
        length = numpy.hypot(bx - ax, by - ay)
        ux, uy = (bx - ax) / length * half, (by - ay) / length * half
        polygons.append([(ax - ux - uy, ay - uy + ux), (bx + ux - uy, by + uy + ux),
                         (bx + ux + uy, by + uy - ux), (ax - ux + uy, ay - uy - ux)])
    return polygons


def text_mask(string, scale):
    mask = numpy.zeros((9 * scale, max(len(string) * 6 - 1, 1) * scale), bool)
    for position, character in enumerate(string):
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise PictureError(f"no glyph for {character!r} in {string!r}")
        left = position * 6 * scale
        mask[:, left:left + 5 * scale] |= numpy.kron(glyph, numpy.ones((scale, scale), bool))
    return mask


def text_width(string, scale=2):
    return (len(string) * 6 - 1) * scale


def write(image, x, y, string, colour=INK, anchor="left", upright=False, halo=WHITE, scale=2):
    """Text with its cap line at y; upright text reads upwards with its cap line at x."""
    mask = text_mask(string, scale)
    if upright:
        mask = numpy.rot90(mask)
    height, width = mask.shape
    if upright:
        left = int(round(x))
        top = int(round(y - {"left": height, "centre": height / 2, "right": 0}[anchor]))
    else:
        left = int(round(x - {"left": 0, "centre": width / 2, "right": width}[anchor]))
        top = int(round(y))
    if halo is not None:
        grown = numpy.zeros((height + 2, width + 2), bool)
        for dy in range(3):
            for dx in range(3):
                grown[dy:dy + height, dx:dx + width] |= mask
        paint(image, left - 1, top - 1, grown, halo)
    paint(image, left, top, mask, colour)


def paint(image, left, top, mask, colour):
    rows, columns, _ = image.shape
    height, width = mask.shape
    first_row, first_column = max(0, -top), max(0, -left)
    last_row, last_column = min(height, rows - top), min(width, columns - left)
    if last_row <= first_row or last_column <= first_column:
        return
    part = mask[first_row:last_row, first_column:last_column]
    image[top + first_row:top + last_row, left + first_column:left + last_column][part] = colour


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


def hatch(xs, ys):
    return ((xs + ys) % 6.0 < 2.2) * 0.85 + 0.25


def mean(values):
    return sum(values) / len(values)


def draw(plan, cell_density, feeds, arguments, title):
    die = plan["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    left, right, top, bottom = 104, 118, 74, 104
    scale = (arguments.width - left - right) / die_width
    plot_height = int(round(die_height * scale))
    canvas = Canvas(arguments.width, top + plot_height + bottom)

    def px(x):
        return left + (x - die[0]) * scale

    def py(y):
        return top + (die[3] - y) * scale

    def area(box, colour, alpha=1.0, pattern=None):
        canvas.box(px(box[0]), py(box[3]), px(box[2]), py(box[1]), colour, alpha, pattern)

    def outline(box, colour, width=1.0):
        canvas.frame(px(box[0]), py(box[3]), px(box[2]), py(box[1]), colour, width)

    # core and the cells' density
    area(die, CORE)
    x0, y0, x1, y1 = canvas.window(px(die[0]), py(die[3]), px(die[2]), py(die[1]))
    along = ((numpy.arange(x0, x1) + 0.5) / canvas.factor - left) / scale
    up = die_height - ((numpy.arange(y0, y1) + 0.5) / canvas.factor - top) / scale
    shade = bilinear(cell_density, up / arguments.bin - 0.5, along / arguments.bin - 0.5)
    canvas.blend(x0, y0, x1, y1, CELLS, numpy.clip(shade, 0, 1) * 0.75)

    # channels, regions and macros
    for channel in plan["channels"]:
        area(channel["box"], CHANNEL, 0.7)
    area(plan["aligner"], CHANNEL, 0.7)
    for boxes in plan["regions"].values():
        for box in boxes:
            area(box, REGION, 0.45, hatch)
            outline(box, REGION)
    band = 3.5
    for macro in plan["macros"]:
        box = macro["box"]
        area(box, MACRO)
        outline(box, MACRO_EDGE)
        edges = {"south": (px(box[0]), py(box[1]) - band, px(box[2]), py(box[1])),
                 "north": (px(box[0]), py(box[3]), px(box[2]), py(box[3]) + band),
                 "west": (px(box[0]), py(box[3]), px(box[0]) + band, py(box[1])),
                 "east": (px(box[2]) - band, py(box[3]), px(box[2]), py(box[1]))}
        if macro["facing"]:
            canvas.box(*edges[macro["facing"]], PIN_EDGE)

    # feed spines over the macros, as TopMetal1 is
    for net, x, width, low, high in plan["spines"]:
        area((x - width / 2, low, x + width / 2, high), SUPPLY[net], 0.42)
    outline(die, (60, 60, 60), 1.5)
    for net, x, y in feeds:
        canvas.disc(px(x), py(y), 4.5, WHITE)
        canvas.disc(px(x), py(y), 3.0, SUPPLY[net])

    # data flow into the aligner, through the corridor to the channels, and east to the strip
    aligner = plan["aligner"]
    pins = plan["flow_pins"]
    flow_y = py(mean([y for _, _, y in pins["fe_"]]))
    out_y = py(mean([y for _, _, y in pins["eq_res_"]]))
    config_x = px(mean([x for _, x, _ in pins["cfg_"]]))
    clock_x = px(pins["clk"][0][1])
    array_left = min(channel["box"][0] for channel in plan["channels"])
    array_right = max(channel["box"][2] for channel in plan["channels"])
    corridor = px((aligner[2] + array_left) / 2)
    channel_ys = [py((channel["box"][1] + channel["box"][3]) / 2) for channel in plan["channels"]]
    strip = plan["regions"][arguments.strip_region]
    strip_left = min(box[0] for box in strip)
    bus = px(strip_left + 0.42 * (max(box[2] for box in strip) - strip_left))
    aligner_x = px(aligner[0]), px(aligner[2])
    arrows = [([(px(die[0]) - 80, flow_y), (aligner_x[0] + 0.3 * (aligner_x[1] - aligner_x[0]), flow_y)],
               FLOW, 4.0, 13.0, False),
              ([(aligner_x[0] + 0.62 * (aligner_x[1] - aligner_x[0]), flow_y), (corridor, flow_y)],
               FLOW, 4.0, 0, False),
              ([(corridor, min(channel_ys)), (corridor, max(channel_ys))], FLOW, 4.0, 0, False),
              ([(bus, min(channel_ys)), (bus, max(channel_ys))], FLOW, 4.0, 0, False),
              ([(bus, out_y), (px(die[2]) + 88, out_y)], FLOW, 4.0, 13.0, False),
              ([(config_x, py(die[1]) + 34), (config_x, py(die[1] + 0.18 * die_height))], FLOW, 4.0, 13.0, True),
              ([(clock_x, py(die[1]) + 34), (clock_x, py(die[1]) - 22)], INK, 2.0, 8.0, False)]
    for channel_y in channel_ys:
        arrows.append(([(corridor, channel_y), (px(array_left) + 40, channel_y)], FLOW, 4.0, 13.0, False))
        arrows.append(([(px(array_right) - 45, channel_y), (bus + 2, channel_y)], FLOW, 4.0, 9.0, False))
    canvas.arrows(arrows)

    # die pins as ticks outside the edge, over the arrows that cross them
    for _, x, y in plan["pins"]:
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        dx, dy = EDGES[edge]
        start_x, start_y = px(x + dx * gaps[edge]), py(y + dy * gaps[edge])
        end_x, end_y = start_x + dx * 9, start_y - dy * 9
        canvas.box(min(start_x, end_x) - 0.35 * (dx == 0), min(start_y, end_y) - 0.35 * (dy == 0),
                   max(start_x, end_x) + 0.35 * (dx == 0), max(start_y, end_y) + 0.35 * (dy == 0), PIN)

    # legend, two rows of swatches
    spine_label = ", feed" if feeds else ""
    legend = [("memory macro", "VDD spine" + spine_label), ("pin edge", "VSS spine" + spine_label),
              ("channel", "standard cells"), ("placement region", "data flow")]
    entries = []
    x = 24
    for pair in legend:
        for row, label in enumerate(pair):
            entries.append((x, top + plot_height + 50 + row * 26, label))
        x += 36 + max(text_width(label) for label in pair) + 18
    for x, y, label in entries:
        kind = label.split(",")[0]
        if kind in ("memory macro", "pin edge"):
            canvas.box(x, y, x + 28, y + 14, MACRO)
            canvas.frame(x, y, x + 28, y + 14, MACRO_EDGE)
            if kind == "pin edge":
                canvas.box(x, y, x + 28, y + band, PIN_EDGE)
        elif kind == "channel":
            canvas.box(x, y, x + 28, y + 14, CHANNEL)
            canvas.frame(x, y, x + 28, y + 14, (170, 180, 200))
        elif kind == "placement region":
            canvas.box(x, y, x + 28, y + 14, REGION, 0.45, hatch)
            canvas.frame(x, y, x + 28, y + 14, REGION)
        elif kind in ("VDD spine", "VSS spine"):
            net = kind.split()[0]
            canvas.box(x, y, x + 28, y + 14, SUPPLY[net], 0.42)
            if feeds:
                canvas.disc(x + 14, y + 7, 4.5, WHITE)
                canvas.disc(x + 14, y + 7, 3.0, SUPPLY[net])
        elif kind == "standard cells":
            for step in range(4):
                canvas.box(x + step * 7, y, x + step * 7 + 7, y + 14, CELLS, 0.2 + 0.2 * step)
        elif kind == "data flow":
            canvas.arrows([([(x, y + 7), (x + 28, y + 7)], FLOW, 3.0, 9.0, False)])

    image = canvas.image()
    write(image, arguments.width / 2, 12, title, anchor="centre")
    for x, y, label in entries:
        write(image, x + 36, y, label)

    # spans above the die
    spans = [("west strip", die[0], aligner[2]), ("corridor", aligner[2], array_left),
             ("lane array", array_left, array_right), ("east strip", array_right, die[2])]
    grey = (120, 120, 120)
    for label, low, high in spans:
        y = top - 22
        image[y, int(px(low)) + 2:int(px(high)) - 1] = grey
        image[y - 3:y + 4, int(px(low)) + 2] = grey
        image[y - 3:y + 4, int(px(high)) - 2] = grey
        write(image, (px(low) + px(high)) / 2, y - 17, label, anchor="centre")

    # macros and channels
    for macro in plan["macros"]:
        box = macro["box"]
        write(image, (px(box[0]) + px(box[2])) / 2, (py(box[3]) + py(box[1])) / 2 - 7, macro["label"],
              (30, 40, 60), anchor="centre", halo=MACRO)
    for channel, channel_y in zip(plan["channels"], channel_ys):
        lanes = channel["lanes"]
        write(image, px(channel["box"][0]) + 12, channel_y - 24,
              f"channel {channel['index']}, lanes {lanes[0]}-{lanes[-1]}")
    write(image, (aligner_x[0] + aligner_x[1]) / 2, flow_y - 24, "aligner", anchor="centre")

    # region names, those of the east edge outside the die and clear of the arrows
    middle_y = channel_ys[len(channel_ys) // 2]
    for name, boxes in plan["regions"].items():
        low_x = px(min(box[0] for box in boxes))
        high_x = px(max(box[2] for box in boxes))
        high_y = py(max(box[3] for box in boxes))
        if name == arguments.strip_region:
            write(image, bus + 5, (high_y + min(middle_y, out_y)) / 2, name, REGION_TEXT, anchor="centre",
                  upright=True)
        elif low_x - left < 20:
            write(image, high_x + 5, flow_y + 9, name, REGION_TEXT)
        elif high_x > arguments.width - right - 20:
            write(image, px(die[2]) + 8, out_y + 9, name, REGION_TEXT)
        else:
            write(image, high_x + 6, high_y - 16, name, REGION_TEXT)

    # data flow
    write(image, left - 13, flow_y - 22, "symbols", FLOW_TEXT, anchor="right")
    write(image, left - 13, flow_y + 9, "samples", FLOW_TEXT, anchor="right")
    write(image, corridor + 8, (min(channel_ys) + flow_y) / 2, "window, error", FLOW_TEXT, anchor="centre",
          upright=True)
    write(image, px(array_right) - 50, middle_y - 20, "products", FLOW_TEXT, anchor="right")
    write(image, px(die[2]) + 8, out_y - 22, "residuals", FLOW_TEXT)
    write(image, config_x + 10, py(die[1]) + 18, "configuration, test", FLOW_TEXT)
    write(image, clock_x + 8, py(die[1]) + 18, "clk, rst_n")
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--run", required=True, help="run number for the title line")
    parser.add_argument("--lane-pattern", required=True, help="regular expression giving channel and lane")
    parser.add_argument("--history-pattern", required=True, help="glob of the history macros")
    parser.add_argument("--channel-lanes", type=int, required=True)
    parser.add_argument("--fill-cells", nargs="*", default=[], help="cells left out of the density")
    parser.add_argument("--feeds", help="sign-off configuration with the feed points in [power.sources]")
    parser.add_argument("--strip-region", default="east_strip")
    parser.add_argument("--spine-layer", default="TopMetal1")
    parser.add_argument("--spine-width", type=float, default=10.0, help="narrowest strap drawn, um")
    parser.add_argument("--bin", type=float, default=10.0, help="density bin, um")
    parser.add_argument("--width", type=int, default=960, help="picture width, pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        plan = floorplan(design, cells, arguments)
        cell_density, cell_count = density(design, cells, arguments.fill_cells, plan["die"], arguments.bin)
        feeds = read_feeds(arguments.feeds) if arguments.feeds else []
        die = plan["die"]
        title = (f"{design['name']}, run {arguments.run}, {os.path.basename(arguments.def_file)} sha256 "
                 f"{sha256(arguments.def_file)[:16]}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
        image = draw(plan, cell_density, feeds, arguments, title)
        write_png(arguments.out, image)
    except PictureError as error:
        print(f"floorplan_picture: cannot draw: {error}")
        return 2
    print(f"floorplan_picture: {len(plan['macros'])} macros, {len(plan['channels'])} lane channels, regions "
          f"{', '.join(plan['regions'])}, {len(plan['spines'])} spine straps, {len(plan['pins'])} pins, "
          f"{cell_count} cells; {title}; written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
