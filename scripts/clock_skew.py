#!/usr/bin/env python3
"""Clock skew and insertion delay of clk by region, and the lead of each macro over its registers."""

import argparse
import collections
import csv
import re
import sys

LEAD = 0.9
CHANNEL = re.compile(r"^u_core\.g_channel\[(\d+)\]\.")
UNIT = re.compile(r"^(.*u_lane\.|.*u_history\.)")


class MeasureError(Exception):
    pass


def read_arrivals(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise MeasureError(f"{path} lists no clock sinks")
    for row in rows:
        try:
            row["x"] = float(row["x"])
            row["right"] = float(row["right"])
            row["late"] = float(row["late"])
            row["early"] = float(row["early"])
        except (KeyError, TypeError, ValueError):
            raise MeasureError(f"{path}: unreadable row {row}")
        row["instance"] = row["pin"].rsplit("/", 1)[0]
    return rows


def regions(rows, macro_cell):
    macros = [row for row in rows if row["master"] == macro_cell]
    lanes = [row for row in macros if "u_lane" in row["instance"]]
    if not lanes:
        raise MeasureError("no lane macro among the clock sinks")
    west = min(row["x"] for row in lanes)
    east = max(row["right"] for row in lanes)
    result = collections.defaultdict(list)
    for row in rows:
        channel = CHANNEL.match(row["instance"])
        if row["master"] == macro_cell:
            region = "macros"
        elif row["port"] == "1":
            region = "port registers"
        elif row["x"] < west:
            region = "west strip"
        elif row["x"] > east:
            region = "east strip"
        elif channel:
            region = f"lane channel {channel.group(1)}"
        else:
            region = "lane array, other units"
        result[region].append(row)
    return result


def leads(rows, macro_cell):
    """Mean arrival of each unit's registers less the latest arrival at its macros' clock pins."""
    registers = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    for row in rows:
        unit = UNIT.match(row["instance"])
        if not unit:
            continue
        middle = (row["late"] + row["early"]) / 2
        (pins if row["master"] == macro_cell else registers)[unit.group(1)].append(middle)
    if not pins:
        raise MeasureError("no macro clock pin belongs to a lane or the history")
    result = {}
    for unit, times in sorted(pins.items()):
        if not registers[unit]:
            raise MeasureError(f"{unit} has macros but no registers")
        result[unit.rstrip(".")] = sum(registers[unit]) / len(registers[unit]) - max(times)
    return result


def read_parasitics(path):
    """Which extraction each corner's arrivals were timed on, as corner_parasitics.py wrote it."""
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    sources = {row[0]: row[1:] for row in rows if len(row) == 3}
    if len(rows) != 2 or set(sources) != {"slow", "fast"}:
        raise MeasureError(f"{path} does not name the parasitics of the slow and the fast corner")
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--parasitics", required=True, help="table of each corner's extraction")
    arguments = parser.parse_args()
    try:
        sources = read_parasitics(arguments.parasitics)
        corners = {"slow": read_arrivals(arguments.slow), "fast": read_arrivals(arguments.fast)}
        grouped = {corner: regions(rows, arguments.macro) for corner, rows in corners.items()}
        unit_leads = {corner: leads(rows, arguments.macro) for corner, rows in corners.items()}
    except MeasureError as error:
        print(f"clock_skew: cannot measure: {error}")
        print("clock_skew: FAIL")
        return 2

    for corner in ("slow", "fast"):
        spef, source = sources[corner]
        if source.startswith(("the sign-off", "the flow")):
            print(f"clock_skew: {corner} corner on {source}: {spef}")
        else:
            print(f"clock_skew: note: {corner} corner: {source}")
    print(f"clock_skew: {'region':22s} {'corner':6s} {'sinks':>6s} {'min ns':>8s} {'mean ns':>8s} "
          f"{'max ns':>8s} {'skew ns':>8s}")
    for region in sorted(grouped["slow"]):
        for corner in ("slow", "fast"):
            late = [row["late"] for row in grouped[corner].get(region, [])]
            if not late:
                continue
            print(f"clock_skew: {region:22s} {corner:6s} {len(late):6d} {min(late):8.3f} "
                  f"{sum(late) / len(late):8.3f} {max(late):8.3f} {max(late) - min(late):8.3f}")

    misses = 0
    for unit, lead in unit_leads["slow"].items():
        verdict = "PASS" if lead >= LEAD else "FAIL"
        misses += verdict == "FAIL"
        print(f"clock_skew: {unit} macros lead their registers by {lead:.3f} ns slow, "
              f"{unit_leads['fast'][unit]:.3f} ns fast, against at least {LEAD:g} ns slow: {verdict}")
    verdict = "FAIL" if misses else "PASS"
    print(f"clock_skew: {len(unit_leads['slow']) - misses} of {len(unit_leads['slow'])} units keep the macro lead: "
          f"{verdict}")
    print(f"clock_skew: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
