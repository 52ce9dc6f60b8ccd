#!/usr/bin/env python3
"""Group the failing registers of a timing report by the unit that holds them."""

import argparse
import csv
import re
import sys
from collections import defaultdict


def unit_of(name, depth):
    parts = name.replace("\\", "").split(".")
    if len(parts) <= 1:
        return "(top)"
    unit = ".".join(parts[:min(depth, len(parts) - 1)])
    return re.sub(r"\[\d+\]", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="failing registers, tab-separated, one line a register")
    parser.add_argument("--depth", type=int, default=3, help="levels of hierarchy that name a unit")
    arguments = parser.parse_args()
    try:
        with open(arguments.report, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        print(f"timing_by_unit: cannot read {arguments.report}: {error.strerror}", file=sys.stderr)
        return 2
    needed = {"register", "start", "slack", "total_slack", "logic", "wire", "buffer"}
    if rows and not needed <= set(rows[0]):
        print(f"timing_by_unit: {arguments.report} lacks the columns {sorted(needed - set(rows[0]))}", file=sys.stderr)
        return 2

    units = defaultdict(list)
    for row in rows:
        units[unit_of(row["register"], arguments.depth)].append(row)

    print(f"{'unit':48} {'registers':>9} {'worst ns':>9} {'total ns':>10} {'logic':>6} {'wire':>6}  worst start")
    ranked = sorted(units.items(), key=lambda item: min(float(row["slack"]) for row in item[1]))
    for unit, members in ranked:
        worst = min(members, key=lambda row: float(row["slack"]))
        total = sum(float(row["total_slack"]) for row in members)
        delay = sum(float(row["logic"]) + float(row["buffer"]) + float(row["wire"]) for row in members) or 1.0
        logic = sum(float(row["logic"]) + float(row["buffer"]) for row in members) / delay
        wire = sum(float(row["wire"]) for row in members) / delay
        print(f"{unit:48} {len(members):9d} {float(worst['slack']) / 1000:9.3f} {total / 1000:10.3f} "
              f"{logic:6.0%} {wire:6.0%}  {worst['start']}")
    if not rows:
        print("no failing registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
