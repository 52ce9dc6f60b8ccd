#!/usr/bin/env python3
"""Port registers against the mean clock arrival, at every corner.

The plan holds the port registers of each edge within 300 ps of the mean clock arrival at the
block's registers, at every corner. Each table is clock_arrivals.tcl's for one corner; the mean
counts the registers, midway between early and late arrival, without the macros and the clock
gates. Exits 1 on a miss and 2 when a table is missing, empty or unreadable.
"""

import argparse
import csv
import sys

LIMIT = 0.300
EDGE_REACH = 100.0


class MeasureError(Exception):
    pass


def read_table(path):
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
            row["y"] = float(row["y"])
            row["middle"] = (float(row["late"]) + float(row["early"])) / 2
            row["port"] = int(row["port"])
        except (KeyError, TypeError, ValueError):
            raise MeasureError(f"{path}: unreadable row {row}")
    return rows


def edge(row, width):
    if row["x"] < EDGE_REACH:
        return "west"
    if row["x"] > width - EDGE_REACH:
        return "east"
    return "south"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "TABLE"), required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    arguments = parser.parse_args()

    misses = 0
    try:
        tables = [(name, read_table(path)) for name, path in arguments.corner]
        for name, rows in tables:
            registers = [row for row in rows if row["master"] not in (arguments.macro, arguments.clock_gate)]
            ports = [row for row in registers if row["port"]]
            if not ports:
                raise MeasureError(f"no port register at the {name} corner")
            mean = sum(row["middle"] for row in registers) / len(registers)
            for side in ("west", "east", "south"):
                rows_of_edge = [row for row in ports if edge(row, arguments.width) == side]
                if not rows_of_edge:
                    raise MeasureError(f"no port register on the {side} edge at the {name} corner")
                worst = max(rows_of_edge, key=lambda row: abs(row["middle"] - mean))
                offset = worst["middle"] - mean
                verdict = "PASS" if abs(offset) <= LIMIT else "FAIL"
                misses += verdict == "FAIL"
                print(f"port_skew: {name} {side}: {len(rows_of_edge)} port registers, "
                      f"{min(r['middle'] for r in rows_of_edge) - mean:+.3f} to "
                      f"{max(r['middle'] for r in rows_of_edge) - mean:+.3f} ns from the mean {mean:.3f} ns "
                      f"of {len(registers)} registers; worst {worst['pin']} {offset:+.3f} ns "
                      f"against {LIMIT:.3f}: {verdict}")
    except MeasureError as error:
        print(f"port_skew: cannot measure: {error}")
        print("port_skew: FAIL")
        return 2
    verdict = "FAIL" if misses else "PASS"
    print(f"port_skew: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
