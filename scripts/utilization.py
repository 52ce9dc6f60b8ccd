#!/usr/bin/env python3
"""Utilization and aspect ratio of a placed layout against the floorplan targets."""

import argparse
import sys

from check_floorplan import (ASPECT, ASPECT_TOLERANCE, NOT_PLACED, UTILIZATION, UTILIZATION_TOLERANCE, CheckError,
                             read_def, read_lef_sizes, read_settings)


def measure(layout, sizes):
    rows = layout["rows"]
    row_height = min(height for width, height, kind in sizes.values() if kind == "CORE")
    left = min(x for x, _, _ in rows)
    right = max(x + width for x, _, width in rows)
    bottom = min(y for _, y, _ in rows)
    top = max(y for _, y, _ in rows) + row_height

    cell_area = 0.0
    macro_area = 0.0
    macros = 0
    unplaced = []
    for name, (master, x, _, _) in layout["components"].items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} of {name}")
        if master.startswith(NOT_PLACED):
            continue
        if x is None:
            unplaced.append(name)
        width, height, kind = sizes[master]
        # a macro counts at its full outline, as the floorplan sizes the core
        if kind == "BLOCK":
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
    if not layout["components"]:
        raise CheckError("the DEF has no components")
    if unplaced:
        raise CheckError(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    return right - left, top - bottom, cell_area, macro_area, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes([settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
        width, height, cell_area, macro_area, macros = measure(read_def(arguments.def_file), sizes)
    except (CheckError, KeyError, ValueError) as error:
        print(f"utilization: cannot measure: {error}")
        print("utilization: FAIL")
        return 2

    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    aspect = width / height
    results = [
        abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
        abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
    ]
    print(f"utilization: {arguments.def_file}")
    print(f"utilization: core {width:.2f} x {height:.2f} um, {width * height:.0f} um2")
    print(f"utilization: cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2")
    print(f"utilization: {utilization:.2f}% against {UTILIZATION:g}% +/- {UTILIZATION_TOLERANCE:g}: "
          f"{'PASS' if results[0] else 'FAIL'}")
    print(f"utilization: aspect {aspect:.4f}:1 against {ASPECT:g}:1 +/- {100 * ASPECT_TOLERANCE:g}%: "
          f"{'PASS' if results[1] else 'FAIL'}")
    print(f"utilization: {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
