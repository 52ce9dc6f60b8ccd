#!/usr/bin/env python3
"""Area of the hold buffers in a routed layout against the standard-cell area."""

import argparse
import collections
import re
import sys

from check_floorplan import NOT_PLACED, CheckError, read_def, read_lef_sizes, read_settings

LIMIT = 10.0
# hold repair names each cell it inserts holdN, and its output net netN
HOLD_NAME = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes([settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
        layout = read_def(arguments.def_file)
        cell_area = 0.0
        hold_area = 0.0
        hold_masters = collections.Counter()
        for name, (master, _, _, _) in layout["components"].items():
            if master not in sizes:
                raise CheckError(f"no LEF size for {master} of {name}")
            width, height, kind = sizes[master]
            if kind == "BLOCK" or master.startswith(NOT_PLACED):
                continue
            cell_area += width * height
            if HOLD_NAME.match(name):
                hold_area += width * height
                hold_masters[master] += 1
        if cell_area == 0.0:
            raise CheckError("the DEF has no standard cells")
        if not hold_masters:
            raise CheckError("no cell is named holdN, so hold repair has not run on this layout")
    except (CheckError, KeyError, ValueError) as error:
        print(f"hold_buffers: cannot measure: {error}")
        print("hold_buffers: FAIL")
        return 2

    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < LIMIT else "FAIL"
    print(f"hold_buffers: {arguments.def_file}")
    print(f"hold_buffers: standard cells {cell_area:.0f} um2 without fill and decap")
    for master, count in hold_masters.most_common():
        print(f"hold_buffers: {count:6d} x {master}")
    print(f"hold_buffers: {sum(hold_masters.values())} hold buffers, {hold_area:.0f} um2")
    print(f"hold_buffers: {share:.2f}% of the standard-cell area, against under {LIMIT:g}%: {verdict}")
    print(f"hold_buffers: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
