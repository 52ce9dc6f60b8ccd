#!/usr/bin/env python3
"""Standard-cell power of one workload by group and by unit, and the clock network's
power by the part of the tree that spends it."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

UNITS = [
    (r"^u_core\.g_channel\[\d+\]\.u_channel\.g_lane\[\d+\]\.", "lanes"),
    (r"^u_core\.g_channel\[\d+\]\.", "channels"),
    (r"^u_core\.u_history\.", "history"),
    (r"^u_core\.u_residual\.", "residual"),
    (r"^u_core\.u_estimate\.", "estimate"),
    (r"^u_core\.u_port_control\.", "port control"),
    (r"^u_core\.u_scheduler\.", "scheduler"),
    (r"^u_core\.u_coef_access\.", "coefficient access"),
    (r"^u_core\.", "core, other"),
    (r"^u_config\.", "configuration"),
    (r"^u_mbist\.", "BIST controller"),
    (r"^u_tdr\.", "test data register"),
]
GROUPS = ("clock tree", "registers", "combinational")


class MeasureError(Exception):
    pass


def unit_of(name):
    name = name.replace("\\", "")
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def group_of(row):
    master = row["master"]
    if re.match(r"sg13g2_s?df|sg13g2_dl", master):
        return "registers"
    if row["clock"] == "1" and re.match(r"sg13g2_(buf|inv|slgcp)", master):
        return "clock tree"
    return "combinational"


def read_tsv(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise MeasureError(f"{path} has no rows")
    return rows


def read_groups(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise MeasureError(f"{path} has no {name} row in its power report")
        groups[name] = [float(value) * 1e3 for value in match.groups()]
    parasitics = re.search(r"^clock_power: parasitics (.*)$", text, re.M)
    if not parasitics:
        raise MeasureError(f"{path} does not say which parasitics it read")
    groups["parasitics"] = parasitics.group(1)
    return groups


def part_of(row, nets):
    """The part of the tree that a clock net's driver belongs to."""
    driver, master = row["driver"], row["master"]
    parent = nets.get(row["parent"])
    if master == "port" or driver.startswith(("clk_root_buffer", "clk_tap_buffer", "clk_strip_buffer")):
        return "trunk, taps and strips"
    if master.startswith("sg13g2_slgcp"):
        if int(row["macros"]):
            return "macro gates"
        if parent is not None and part_of(parent, nets) == "trunk, taps and strips":
            return "unit gates"
        return "group gates"
    if driver.startswith("clk_lead_buffer"):
        return "lead chains"
    if driver.startswith("clk_macro_buffer"):
        return "macro buffers"
    if int(row["flops"]):
        return "leaf buffers"
    if int(row["loads"]) == 1 and int(row["buffers"]) == 1:
        return "padding buffers"
    return "branch buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of clock_power.tcl: log, cells.tsv, clock_nets.tsv")
    parser.add_argument("--arrivals", help="clock arrivals at the slow corner, as clock_arrivals.tcl writes them")
    parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--release-clock", type=float, help="clock group of the release before, mW")
    parser.add_argument("--release-cells", type=float, help="standard cells of the release before, mW")
    parser.add_argument("--beside", nargs=3, metavar=("NAME", "CLOCK_MW", "CELLS_MW"),
                        help="a release whose figures are only shown beside these, with no goal")
    parser.add_argument("--beside-scale", type=float, default=1.0,
                        help="the release's figures also shown scaled by this, such as the ratio of the clocks")
    parser.add_argument("--listed-miss", action="append", default=[], metavar="GOAL=MW",
                        help="a goal that the README lists as missed (clock-tree or cells), with the figure "
                             "that the list gives: a miss no worse than that figure is printed, not counted; "
                             "a worse one fails, and so does a goal met while still listed")
    arguments = parser.parse_args()
    listed_misses = {}
    for entry in arguments.listed_miss:
        match = re.fullmatch(r"(clock-tree|cells)=(\d+(?:\.\d+)?)", entry)
        if not match:
            parser.error(f"--listed-miss takes clock-tree=MW or cells=MW, not {entry!r}")
        listed_misses[match.group(1)] = float(match.group(2))
    try:
        groups = read_groups(os.path.join(arguments.folder, "log"))
        cells = read_tsv(os.path.join(arguments.folder, "cells.tsv"))
        nets = {row["net"]: row for row in read_tsv(os.path.join(arguments.folder, "clock_nets.tsv"))}
        arrivals = read_tsv(arguments.arrivals) if arguments.arrivals else []
    except MeasureError as error:
        print(f"clock_power: cannot measure: {error}")
        return 2

    # groups as the power analysis gives them
    print(f"clock_power: parasitics {groups['parasitics']}, standard cells at the typical corner")
    total = sum(values[3] for name, values in groups.items() if name != "parasitics")
    print(f"clock_power: {'group':15s} {'internal mW':>12s} {'switching mW':>13s} {'leakage mW':>11s} {'total mW':>9s}")
    for name in ("Clock", "Sequential", "Combinational"):
        internal, switching, leakage, power = groups[name]
        print(f"clock_power: {name:15s} {internal:12.3f} {switching:13.3f} {leakage:11.4f} {power:9.3f}")
    print(f"clock_power: {'cells':15s} {'':12s} {'':13s} {'':11s} {total:9.3f}")

    # by unit
    table = defaultdict(lambda: defaultdict(float))
    for row in cells:
        if row["master"] == arguments.macro:
            continue
        power = sum(float(row[key]) for key in ("internal_mw", "switching_mw", "leakage_mw"))
        unit = "clock tree buffers" if group_of(row) == "clock tree" and row["owner"] == "-" else unit_of(row["owner"])
        table[unit][group_of(row)] += power
    summed = sum(sum(entry.values()) for entry in table.values())
    if abs(summed - total) > 0.01 * total:
        print(f"clock_power: cannot measure: the cells add up to {summed:.3f} mW against {total:.3f} mW in the report")
        return 2
    print(f"clock_power: {'unit':20s} " + " ".join(f"{group + ' mW':>17s}" for group in GROUPS) + f" {'total mW':>9s}")
    for unit, entry in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        print(f"clock_power: {unit:20s} " + " ".join(f"{entry[group]:17.3f}" for group in GROUPS)
              + f" {sum(entry.values()):9.3f}")

    # the clock network by part: the driver's internal power, and its net's switching power
    # shared between wire and pins by their capacitance
    parts = defaultdict(lambda: defaultdict(float))
    levels = defaultdict(lambda: defaultdict(int))
    for row in nets.values():
        part = part_of(row, nets)
        entry = parts[part]
        pin, wire = float(row["pin_ff"]), float(row["wire_ff"])
        switching = float(row["switching_mw"])
        entry["count"] += row["master"] != "port"
        entry["internal"] += float(row["internal_mw"])
        entry["wire"] += switching * wire / (pin + wire) if pin + wire else 0.0
        entry["pins"] += switching * pin / (pin + wire) if pin + wire else 0.0
        entry["leakage"] += float(row["leakage_mw"])
        entry["wire_ff"] += wire
        entry["sinks"] += int(row["flops"]) + int(row["macros"])
        if row["master"] != "port":
            levels[int(row["level"])]["gates" if row["master"].startswith("sg13g2_slgcp") else "buffers"] += 1
    print(f"clock_power: {'part of the tree':22s} {'cells':>6s} {'sinks':>6s} {'internal mW':>12s} {'wire mW':>8s} "
          f"{'pins mW':>8s} {'leakage mW':>11s} {'total mW':>9s} {'wire pF':>8s}")
    summed = 0.0
    for part, entry in sorted(parts.items(), key=lambda item: -(item[1]["internal"] + item[1]["wire"] + item[1]["pins"])):
        power = entry["internal"] + entry["wire"] + entry["pins"] + entry["leakage"]
        summed += power
        print(f"clock_power: {part:22s} {int(entry['count']):6d} {int(entry['sinks']):6d} {entry['internal']:12.3f} "
              f"{entry['wire']:8.3f} {entry['pins']:8.3f} {entry['leakage']:11.4f} {power:9.3f} "
              f"{entry['wire_ff'] / 1000:8.2f}")
    print(f"clock_power: {'clock network':22s} {'':6s} {'':6s} {'':12s} {'':8s} {'':8s} {'':11s} {summed:9.3f}")
    print("clock_power: level  buffers  gates")
    for level in sorted(levels):
        print(f"clock_power: {level:5d} {levels[level]['buffers']:8d} {levels[level]['gates']:6d}")

    # insertion delay at the slow corner
    if arrivals:
        kinds = defaultdict(list)
        for row in arrivals:
            kinds["memories" if row["master"] == arguments.macro else "registers"].append(float(row["late"]))
        for kind, values in kinds.items():
            mean = sum(values) / len(values)
            deviation = (sum((value - mean) ** 2 for value in values) / len(values)) ** 0.5
            print(f"clock_power: insertion delay to {len(values)} {kind} at the slow corner: mean {mean:.3f} ns, "
                  f"{min(values):.3f} to {max(values):.3f} ns, standard deviation {deviation:.3f} ns")

    # beside another release, which sets no goal for these figures
    if arguments.beside:
        release, clock_mw, cells_mw = arguments.beside[0], float(arguments.beside[1]), float(arguments.beside[2])
        scale = arguments.beside_scale
        print(f"clock_power: {'group':15s} {'here mW':>9s} {release + ' mW':>16s} {'scaled by ' + format(scale, '.4f'):>17s}")
        for label, figure, before in (("clock tree", groups["Clock"][3], clock_mw), ("cells", total, cells_mw)):
            print(f"clock_power: {label:15s} {figure:9.3f} {before:16.3f} {before * scale:17.3f}")
        if arguments.release_clock is None and arguments.release_cells is None:
            print(f"clock_power: figures beside {release}, against no goal")
            print("clock_power: PASS")
            return 0

    # against the release before: the clock tree at least 25% below, the cells at least 3% below
    # a goal listed as missed prints its FAIL and is not counted while its figure is no worse
    # than the listed one; a worse figure fails, and so does the listing once the goal is met
    misses = 0
    for key, label, figure, release, share in (
            ("clock-tree", "clock-tree power", groups["Clock"][3], arguments.release_clock, 75.0),
            ("cells", "standard-cell power", total, arguments.release_cells, 97.0)):
        if release is None:
            continue
        ratio = 100.0 * figure / release
        verdict = "PASS" if ratio <= share else "FAIL"
        listed = key in listed_misses
        if verdict == "FAIL" and listed and round(figure, 3) > listed_misses[key]:
            note = f", a miss listed open in the README at {listed_misses[key]:.3f} mW, and worse than that figure"
            misses += 1
        elif verdict == "FAIL" and listed:
            note = f", a miss listed open in the README at {listed_misses[key]:.3f} mW"
        elif listed:
            note = ", so it must leave the list of misses"
            misses += 1
        else:
            note = ""
            misses += verdict == "FAIL"
        print(f"clock_power: {label} at full load is {figure:.3f} mW, {ratio:.1f}% of the release before "
              f"({release:.3f} mW), against at most {share:g}%: {verdict}{note}")
    if arguments.release_clock is not None or arguments.release_cells is not None:
        if listed_misses:
            print("clock_power: listed as missed in the README: "
                  + ", ".join(f"{key} at {figure:.3f} mW" for key, figure in listed_misses.items()))
        print(f"clock_power: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
