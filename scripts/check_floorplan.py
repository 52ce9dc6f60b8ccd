#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import fnmatch
import math
import os
import re
import sys

# targets of the floorplan and scan plan
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO = 20.0
COLUMN_GAP = 40.0
BACK_TO_BACK = 10.0
CORRIDOR = 75.0
CHANNEL = 160.0
ROUTING_LAYERS = ("Metal1", "Metal5")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 8
LANE_ROWS = ["MX", "R0", "MX", "R0", "MX", "R0"]
MANUFACTURING_GRID = 0.005
SOUTH_WEST_PORTS = ("cfg_", "tdr_", "scan_", "tck", "trst_n", "test_mode")
NOT_PLACED = ("sg13g2_fill", "sg13g2_decap")
PORT_REACH = 200.0
INPUT_PORTS = ("fe_", "eq_freeze", "cfg_in_valid", "cfg_in_data", "cfg_out_ready")
OUTPUT_PORTS = ("eq_res_", "cfg_in_ready", "cfg_out_valid", "cfg_out_data")
REGISTER = re.compile(r"sg13g2_s?dfrbp")
ORIENTATIONS = {"N": "R0", "S": "R180", "E": "R270", "W": "R90", "FN": "MY", "FS": "MX", "FE": "MX90", "FW": "MY90"}


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the {what} {path}: {error.strerror}")


def read_settings(path):
    values = {}
    text = read_text(path, "settings").replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()

    def expand(value, depth=0):
        if depth > 10:
            raise CheckError(f"settings: {value} does not resolve")

        def lookup(match):
            name = match.group(1)
            if name in values:
                return expand(values[name], depth + 1)
            if name in os.environ:
                return os.environ[name]
            raise CheckError(f"settings: {name} is not set")

        return re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)", lookup, value)

    return {name: expand(value) for name, value in values.items() if "$(filter" not in value}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, width, height, kind = words[1], None, None, None
            elif name and words[:1] == ["CLASS"] and kind is None:
                kind = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
            elif name and words == ["END", name]:
                if width is not None and kind:
                    sizes[name] = (width, height, kind)
                name = None
    if not sizes:
        raise CheckError("no cell sizes found in the LEF files")
    return sizes


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                cell = words[1]
                directions[cell] = {}
            elif words[:1] == ["PIN"] and cell and len(words) > 1:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and cell and pin and len(words) > 1:
                directions[cell][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no units or die area")
    scale = float(units.group(1))
    layout = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise CheckError("the DEF has no rows")
    layout["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for _, x, y, count, _, step, _ in rows]

    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, ORIENTATIONS.get(orient, orient))
        else:
            name = entry.split()[1]
            components[name] = (entry.split()[2], None, None, None)
    layout["components"] = components

    pins = {}
    for entry in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        pins[name.replace("\\", "")] = (layer.group(1) if layer else None,
                                        int(place.group(1)) / scale if place else None,
                                        int(place.group(2)) / scale if place else None)
    layout["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            if "PLACEMENT" in entry:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    blockages.append([int(value) / scale for value in box])
    layout["blockages"] = blockages

    nets = {}
    for entry in section(text, "NETS"):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)
        nets[name] = (nets[name], routed)
    layout["nets"] = nets
    return layout


def near(value, target, tolerance=0.01):
    return abs(value - target) <= tolerance


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def trace_chains(layout):
    """Follow each scan_out back through buffers, inverters and scan inputs to its scan_in; 0 where it ends elsewhere."""
    net_of = {}
    for name, (connections, _) in layout["nets"].items():
        for owner, pin in connections:
            net_of[(owner.replace("\\", ""), pin.replace("\\", ""))] = name
    drivers = {}
    for name, (connections, _) in layout["nets"].items():
        for owner, pin in connections:
            owner = owner.replace("\\", "")
            pin = pin.replace("\\", "")
            if owner == "PIN" and pin.startswith("scan_in"):
                drivers[name] = ("PIN", pin)
            elif owner != "PIN" and pin in ("Q", "X", "Y", "L_LO", "L_HI"):
                drivers[name] = (owner, pin)
    masters = {name.replace("\\", ""): entry[0] for name, entry in layout["components"].items()}
    lengths = {}
    for port in sorted(pin for pin in layout["pins"] if pin.startswith("scan_out")):
        net = net_of.get(("PIN", port))
        length = 0
        for _ in range(1000000):
            owner, pin = drivers.get(net, (None, None))
            if owner == "PIN":
                break
            master = masters.get(owner, "")
            if (pin == "X" and master.startswith(("sg13g2_buf", "sg13g2_dlygate"))) or \
                    (pin == "Y" and master.startswith("sg13g2_inv")):
                net = net_of.get((owner, "A"))
            elif pin == "Q" and master.startswith("sg13g2_sdf"):
                length += 1
                net = net_of.get((owner, "SCD"))
            else:
                length = 0
                break
        lengths[port] = length
    return lengths


def port_registers(layout, directions):
    """The registers behind each functional port: those whose D input an input port reaches, and
    those whose output reaches an output port, through any gates but no register or memory."""
    masters = {name.replace("\\", ""): entry[0] for name, entry in layout["components"].items()}
    net_of = {}
    loads = collections.defaultdict(list)
    driver = {}
    for net, (connections, _) in layout["nets"].items():
        for owner, pin in connections:
            owner = owner.replace("\\", "")
            pin = pin.replace("\\", "")
            net_of[(owner, pin)] = net
            if owner == "PIN":
                continue
            if owner not in masters:
                raise CheckError(f"net {net} names {owner}, which is no component")
            direction = directions.get(masters[owner], {}).get(pin)
            if direction is None:
                raise CheckError(f"no LEF direction for pin {pin} of {masters[owner]}")
            if direction == "OUTPUT":
                driver[net] = owner
            else:
                loads[net].append((owner, pin))

    def stops(owner):
        return masters[owner].startswith(("RM_", "sg13g2_slgcp", "sg13g2_antenna"))

    def outputs(owner, wanted):
        pins = directions[masters[owner]]
        return [net_of[(owner, pin)] for pin, direction in pins.items()
                if (direction == "OUTPUT") == wanted and (owner, pin) in net_of]

    found = {}
    for port in sorted(layout["pins"]):
        forward = port.startswith(INPUT_PORTS)
        if not forward and not port.startswith(OUTPUT_PORTS):
            continue
        registers = set()
        todo = [net_of.get(("PIN", port))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if forward:
                for owner, pin in loads[net]:
                    if REGISTER.match(masters[owner]):
                        if pin == "D":
                            registers.add(owner)
                    elif not stops(owner):
                        todo.extend(outputs(owner, True))
            else:
                owner = driver.get(net)
                if owner is None:
                    continue
                if REGISTER.match(masters[owner]):
                    registers.add(owner)
                elif not stops(owner):
                    todo.extend(outputs(owner, False))
        found[port] = registers
    return found


def idle_cells(layout, directions):
    """Logic cells with an output pin that drives no load: none may stay in a routed layout."""
    masters = {name.replace("\\", ""): entry[0] for name, entry in layout["components"].items()}
    used = set()
    for connections, _ in layout["nets"].values():
        pins = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]
        loaded = any(owner == "PIN" or directions.get(masters.get(owner), {}).get(pin) != "OUTPUT"
                     for owner, pin in pins)
        if loaded:
            used.update(owner for owner, pin in pins
                        if owner != "PIN" and directions.get(masters.get(owner), {}).get(pin) == "OUTPUT")
    idle = []
    for name, master in masters.items():
        if master.startswith(NOT_PLACED + ("sg13g2_antenna", "RM_")):
            continue
        if master not in directions:
            raise CheckError(f"no LEF pins for {master} of {name}")
        if "OUTPUT" in directions[master].values() and name not in used:
            idle.append(name)
    return sorted(idle)


def check(layout, settings, sizes, lanes_expected, directions, routed=False):
    failures = []
    notes = []

    def need(condition, message):
        if not condition:
            failures.append(message)

    # settings of the flow
    need(near(float(settings.get("CORE_UTILIZATION", "nan")), UTILIZATION), "settings: CORE_UTILIZATION is not 53")
    need(near(float(settings.get("CORE_ASPECT", "nan")), ASPECT), "settings: CORE_ASPECT is not 1.6")
    need(near(float(settings.get("MACRO_HALO", "nan")), HALO), "settings: MACRO_HALO is not 20")
    need((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ROUTING_LAYERS,
         "settings: signal routing is not Metal1 to Metal5")
    need(settings.get("SCAN_CHAINS") == str(SCAN_CHAINS), "settings: SCAN_CHAINS is not 8")
    need(float(settings.get("CORRIDOR_MIN", "0")) >= CORRIDOR, "settings: CORRIDOR_MIN is below 75")
    need(float(settings.get("CHANNEL_MIN", "0")) >= CHANNEL, "settings: CHANNEL_MIN is below 160")

    # outline
    core_left = min(x for x, _, _ in layout["rows"])
    core_bottom = min(y for _, y, _ in layout["rows"])
    core_right = max(x + width for x, _, width in layout["rows"])
    row_height = min(height for height in [sizes[name][1] for name in sizes if sizes[name][2] == "CORE"]
                     if height > 0)
    core_top = max(y for _, y, _ in layout["rows"]) + row_height
    width = core_right - core_left
    height = core_top - core_bottom
    need(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
         f"outline: core {width:.1f} x {height:.1f} um has aspect {width / height:.3f}, not 1.6")

    # utilization: cells and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, (master, x, _, _) in layout["components"].items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} of {name}")
        if master.startswith(NOT_PLACED):
            continue
        if x is None:
            unplaced.append(name)
        cell_width, cell_height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += cell_width * cell_height
        else:
            cell_area += cell_width * cell_height
    need(not unplaced, f"placement: {len(unplaced)} instances are not placed, such as {unplaced[:1]}")
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    notes.append(f"core {width:.1f} x {height:.1f} um, utilization {utilization:.1f}%")
    need(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
         f"outline: utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} of {UTILIZATION}%")

    # macros
    macros = {name: entry for name, entry in layout["components"].items()
              if sizes[entry[0]][2] == "BLOCK"}
    history_pattern = settings.get("HISTORY_PATTERN", "*history*")
    history_regex = re.compile(re.escape(history_pattern).replace(r"\*", ".*") + "$")
    lane_regex = re.compile(settings["LANE_PATTERN"])
    history = sorted((entry[2], name) for name, entry in macros.items() if history_regex.match(name))
    known = len(failures)
    lanes = {}
    for name in macros:
        if history_regex.match(name):
            continue
        match = lane_regex.search(name)
        if not match:
            failures.append(f"macros: {name} is neither a history nor a lane macro")
            continue
        lanes[int(match.group(1)) * int(settings["CHANNEL_LANES"]) + int(match.group(2))] = name
    need(len(history) == 2, f"macros: {len(history)} history macros, not 2")
    need(sorted(lanes) == list(range(lanes_expected)), f"macros: lanes {sorted(lanes)} for LANES={lanes_expected}")
    if len(failures) > known:
        return failures, notes

    master = macros[lanes[0]][0]
    macro_width, macro_height, _ = sizes[master]
    site_width = min(sizes[name][0] for name in sizes if sizes[name][2] == "CORE" and sizes[name][0] > 0)
    for name, (_, x, y, orient) in macros.items():
        need(on_grid(x, MANUFACTURING_GRID) and on_grid(y, MANUFACTURING_GRID),
             f"macros: {name} is off the manufacturing grid")
        need(on_grid(x - core_left, 0.48) and on_grid(y - core_bottom, row_height),
             f"macros: {name} is off the placement grid")
        need(core_left <= x and x + macro_width <= core_right + 1e-6 and core_bottom <= y
             and y + macro_height <= core_top + 1e-6, f"macros: {name} leaves the core")

    # lane array: rows from the south edge, columns 40 um apart
    bottoms = sorted({round(macros[lanes[lane]][2], 3) for lane in range(min(12, lanes_expected))})
    columns = sorted({round(macros[lanes[lane]][1], 3) for lane in range(min(12, lanes_expected))})
    need(len(bottoms) == 6 and len(columns) == 2, f"lanes: {len(bottoms)} rows and {len(columns)} columns, not 6 and 2")
    if len(bottoms) == 6 and len(columns) == 2:
        need(near(bottoms[0], core_bottom), "lanes: row 1 is not on the south core edge")
        need(core_top - (bottoms[5] + macro_height) < row_height, "lanes: row 6 is not on the north core edge")
        gap = columns[1] - columns[0] - macro_width
        need(COLUMN_GAP - 0.01 <= gap < COLUMN_GAP + site_width, f"lanes: column gap {gap:.2f} um, not 40")
        for low, high in ((1, 2), (3, 4)):
            between = bottoms[high] - bottoms[low] - macro_height
            need(BACK_TO_BACK - 0.01 <= between < BACK_TO_BACK + row_height,
                 f"lanes: rows {low + 1} and {high + 1} stand {between:.2f} um apart, not back to back at 10")
        channels = [bottoms[high] - bottoms[low] - macro_height for low, high in ((0, 1), (2, 3), (4, 5))]
        notes.append("lane channels " + ", ".join(f"{channel:.1f}" for channel in channels) + " um")
        for channel in channels:
            need(channel >= CHANNEL, f"lanes: a channel of {channel:.1f} um is below 160")
        for lane in range(min(12, lanes_expected)):
            _, x, y, orient = macros[lanes[lane]]
            row = 2 * (lane // 4) + lane % 2
            column = (lane % 4) // 2
            need(near(y, bottoms[row]) and near(x, columns[column]),
                 f"lanes: lane {lane} is not in row {row + 1}, column {column + 1} of channel {lane // 4 + 1}")
            need(orient == LANE_ROWS[row],
                 f"lanes: lane {lane} is turned {orient}, its row wants {LANE_ROWS[row]}")
        east_strip = core_right - columns[1] - macro_width
        notes.append(f"east strip {east_strip:.1f} um")

        # history pair: flush west, facing across the aligner channel, corridor to the array
        (low_y, low_name), (high_y, high_name) = history
        for name, wanted in ((low_name, "MX"), (high_name, "R0")):
            _, x, _, orient = macros[name]
            need(near(x, core_left), f"history: {name} is not flush with the west core edge")
            need(orient == wanted, f"history: {name} is turned {orient}, not {wanted}")
        corridor = columns[0] - core_left - macro_width
        notes.append(f"corridor {corridor:.1f} um")
        need(corridor >= CORRIDOR, f"history: corridor of {corridor:.1f} um is below 75")
        middle = (core_bottom + core_top) / 2
        aligner = (low_y + macro_height, high_y)
        need(aligner[0] < middle < aligner[1], "history: the aligner channel is not at mid-height")
        north = [name for name, (_, x, y, _) in macros.items()
                 if x < columns[0] and y > high_y and name not in (low_name, high_name)]
        if lanes_expected <= 12:
            need(not north, f"history: the north of the west strip holds {north}")
        for lane, wanted in ((12, "MX"), (13, "R0")):
            if lane in lanes:
                _, x, y, orient = macros[lanes[lane]]
                need(near(x, core_left) and y > high_y and orient == wanted,
                     f"lanes: lane {lane} is not in the north of the west strip turned {wanted}")

    # halos: a placement blockage on the pin edge of every macro, and no cell in it
    def covered(box):
        return any(block[0] <= box[0] + 0.01 and block[1] <= box[1] + 0.01 and block[2] >= box[2] - 0.01
                   and block[3] >= box[3] - 0.01 for block in layout["blockages"])

    halo_boxes = []
    for name, (_, x, y, orient) in macros.items():
        if orient == "R0":
            box = (x, y - HALO, x + macro_width, y)
        else:
            box = (x, y + macro_height, x + macro_width, y + macro_height + HALO)
        box = (box[0], max(box[1], core_bottom), box[2], min(box[3], core_top))
        if box[3] > box[1]:
            halo_boxes.append(box)
            need(covered(box), f"halo: {name} has no 20 um blockage on its pin edge")
    intruders = 0
    for name, (master, x, y, _) in layout["components"].items():
        cell_width, cell_height, kind = sizes[master]
        if kind == "BLOCK" or x is None:
            continue
        for box in halo_boxes:
            if x < box[2] - 0.01 and x + cell_width > box[0] + 0.01 and y < box[3] - 0.01 and y + cell_height > box[1] + 0.01:
                intruders += 1
                break
    need(intruders == 0, f"halo: {intruders} cells stand in macro halos")

    # pins
    die_left, die_bottom, die_right, die_top = layout["die"]
    die_middle = (die_bottom + die_top) / 2
    pins = layout["pins"]
    for name, (layer, x, y) in pins.items():
        if x is None:
            failures.append(f"pins: {name} is not placed")
            continue
        need(layer in SIGNAL_LAYERS, f"pins: {name} is on {layer}, outside Metal1 to Metal5")
        if name.startswith("fe_"):
            need(near(x, die_left, 1.0) and abs(y - die_middle) < 0.15 * (die_top - die_bottom),
                 f"pins: {name} is not on the west edge at mid-height")
        elif name.startswith("eq_"):
            need(near(x, die_right, 1.0) and abs(y - die_middle) < 0.15 * (die_top - die_bottom),
                 f"pins: {name} is not on the east edge at mid-height")
        elif name in ("clk", "rst_n") and len(columns) == 2:
            need(near(y, die_bottom, 1.0) and columns[0] + macro_width < x < columns[1],
                 f"pins: {name} is not on the south edge between the lane columns")
        elif name.startswith(SOUTH_WEST_PORTS):
            need(near(y, die_bottom, 1.0) and len(columns) == 2 and x < columns[0],
                 f"pins: {name} is not on the south edge of the west strip")

    # port registers: each within reach of its pin, as a wire runs (x plus y)
    registers = port_registers(layout, directions)
    plain = {name.replace("\\", ""): entry for name, entry in layout["components"].items()}
    reaches = collections.defaultdict(float)
    for port, owners in registers.items():
        _, pin_x, pin_y = pins[port]
        edge = "west" if port.startswith("fe_") else "east" if port.startswith("eq_") else "south"
        if not owners:
            failures.append(f"port registers: no register behind {port}")
            continue
        for owner in sorted(owners):
            master, x, y, _ = plain[owner]
            if x is None:
                failures.append(f"port registers: {owner} behind {port} is not placed")
                continue
            cell_width, cell_height, _ = sizes[master]
            reach = abs(x + cell_width / 2 - pin_x) + abs(y + cell_height / 2 - pin_y)
            reaches[edge] = max(reaches[edge], reach)
            need(reach <= PORT_REACH, f"port registers: {owner} stands {reach:.0f} um from its pin {port}, over {PORT_REACH:.0f}")
    notes.append("port registers at most " + ", ".join(f"{reaches[edge]:.0f} um ({edge})" for edge in sorted(reaches))
                 + f" from their pins, {sum(len(owners) for owners in registers.values())} behind {len(registers)} ports")

    # east strip: the units the plan puts there stand east of the lane array
    if len(columns) == 2:
        strip_left = columns[1] + macro_width
        patterns = settings.get("EAST_STRIP_UNITS", "").split()
        need(patterns, "settings: EAST_STRIP_UNITS names no unit")
        units = [(name, entry) for name, entry in layout["components"].items()
                 if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)]
        need(units, "east strip: no cell of the units that it should hold")
        outside = [name for name, (_, x, _, _) in units if x is not None and x < strip_left]
        notes.append(f"east strip holds {len(units) - len(outside)} of {len(units)} cells of its units")
        need(not outside, f"east strip: {len(outside)} cells of its units stand west of it, such as {outside[:1]}")

    # a routed layout keeps no cell that drives nothing
    if routed:
        idle = idle_cells(layout, directions)
        notes.append(f"{len(idle)} logic cells drive nothing")
        need(not idle, f"cells: {len(idle)} cells drive nothing, such as {idle[:3]}")

    # routing layers of any wiring the DEF holds
    for name, (_, routed) in layout["nets"].items():
        above = [layer for layer in routed if layer not in SIGNAL_LAYERS and not layer.startswith("Via")]
        need(not above, f"routing: {name} is routed on {above[0] if above else ''}")

    # scan: flops swapped; chains counted once scan_out is driven by flops
    flops = [master for master, *_ in layout["components"].values() if re.match(r"sg13g2_s?dfrbp", master)]
    scan = [master for master in flops if master.startswith("sg13g2_sdf")]
    notes.append(f"{len(scan)} of {len(flops)} flops are scan flops")
    need(scan, "scan: no scan flops")
    chains = trace_chains(layout)
    stitched = [length for length in chains.values() if length]
    if stitched:
        need(len(stitched) == SCAN_CHAINS and len(chains) == SCAN_CHAINS,
             f"scan: {len(stitched)} chains run from scan_in to scan_out, not {SCAN_CHAINS}")
        notes.append(f"{len(stitched)} scan chains of {min(stitched)} to {max(stitched)} flops")
    else:
        notes.append("scan chains not stitched yet")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (make syntax)")
    parser.add_argument("--routed", action="store_true", help="the layout is final: no cell may drive nothing")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        lefs = [settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
        sizes = read_lef_sizes(lefs)
        directions = read_lef_directions(lefs)
        layout = read_def(arguments.def_file)
        failures, notes = check(layout, settings, sizes, int(os.environ.get("LANES", settings.get("LANES", "12"))),
                                directions, arguments.routed)
    except (CheckError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
