#!/usr/bin/env python3
"""Voltage source files for the drop analysis, from the feed points of the sign-off configuration."""

import argparse
import os
import sys
import tomllib

VOLTS = {"VDD": 1.2, "VSS": 0.0}
# the search box around each point, the width of a TopMetal1 spine
SIZE = 14.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    try:
        with open(arguments.config, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"feed_points: no [power.sources] in {arguments.config}: {error}")
        return 2
    os.makedirs(arguments.folder, exist_ok=True)
    for net, volts in VOLTS.items():
        points = sources.get(net, [])
        if len(points) != 6 or any(layer != "TopMetal1" for layer, _, _ in points):
            print(f"feed_points: {net} has {len(points)} feed points, not six on TopMetal1")
            return 2
        with open(os.path.join(arguments.folder, f"{net}.sources"), "w") as handle:
            for _, x, y in points:
                handle.write(f"{x:.3f},{y:.3f},{SIZE:.1f},{volts:.2f}\n")
        print(f"feed_points: {net} at " + ", ".join(f"({x:g}, {y:g})" for _, x, y in points))
    return 0


if __name__ == "__main__":
    sys.exit(main())
