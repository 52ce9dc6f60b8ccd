#!/usr/bin/env python3
"""Idle and two-port power of the final netlist against the full-load workload."""

import argparse
import os
import re
import sys

from sram_power import MeasureError, read_liberty, workload_memory_power

WORKLOADS = ("workload", "idle", "two_ports")
# below this share of pins with traced activity the layout and the traced netlist differ
TRACED = 95.0
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
BUDGETS = [
    ("idle", "cells", 15.0, "idle standard-cell power"),
    ("two_ports", "cells", 40.0, "two-port standard-cell power"),
    ("two_ports", "macros", 30.0, "two-port SRAM power"),
]


def read_power(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    groups = {}
    for name in CELL_GROUPS + ("Macro", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise MeasureError(f"{path} has no {name} row in its power report")
        groups[name] = float(match.group(4)) * 1e3
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    parasitics = re.search(r"^workload_power: parasitics (.*)$", text, re.M)
    if not annotated or not unannotated or not parasitics:
        raise MeasureError(f"{path} lacks the activity annotation or the parasitics line")
    return {
        "cells": sum(groups[name] for name in CELL_GROUPS),
        "tool_macros": groups["Macro"],
        "total": groups["Total"],
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)),
        "parasitics": parasitics.group(1),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="one subfolder a workload, each with power.log, gate.log, window.txt "
                                       "and window.saif")
    parser.add_argument("--liberty", required=True, help="the macro's Liberty at the corner of power.log")
    parser.add_argument("--cell", required=True)
    arguments = parser.parse_args()
    try:
        power = {name: read_power(os.path.join(arguments.folder, name, "power.log")) for name in WORKLOADS}
        liberty = read_liberty(arguments.liberty, arguments.cell)
        for name in WORKLOADS:
            memories = workload_memory_power(os.path.join(arguments.folder, name), liberty)
            power[name]["macros"] = memories["total_mw"]
            power[name]["memories"] = memories
    except MeasureError as error:
        print(f"power_budget: cannot measure: {error}")
        print("power_budget: FAIL")
        return 2

    # The power analysis weighs each memory access energy by the average level of MEN, WEN
    # and REN, but the gated memory clocks rise only in access cycles, so its macro figure
    # falls with the square of the access rate. It is printed beside the counted one only.
    print(f"power_budget: standard cells at the typical corner, parasitics {power['workload']['parasitics']}")
    print(f"power_budget: macros counted at their pins, priced at {liberty['corner']}")
    print(f"power_budget: {'run':10s} {'cells mW':>9s} {'SRAM mW':>9s} {'total mW':>9s} {'pins from trace':>16s} "
          f"{'SRAM mW by the analysis':>24s}")
    for name in WORKLOADS:
        entry = power[name]
        pins = entry["annotated"] + entry["unannotated"]
        print(f"power_budget: {name:10s} {entry['cells']:9.3f} {entry['macros']:9.3f} "
              f"{entry['cells'] + entry['macros']:9.3f} {100.0 * entry['annotated'] / pins:15.1f}% "
              f"{entry['tool_macros']:24.3f}")
    print(f"power_budget: {'run':10s} {'A reads':>9s} {'A writes':>9s} {'B reads':>9s} {'B writes':>9s} "
          f"{'access mW':>10s} {'pins mW':>8s} {'leakage mW':>11s}")
    for name in WORKLOADS:
        memories = power[name]["memories"]
        totals = {}
        for entry in memories["macros"].values():
            for (port, kind), count in entry["accesses"].items():
                for direction in ("read", "write"):
                    if direction in kind:
                        totals[(port, direction)] = totals.get((port, direction), 0) + count
        print(f"power_budget: {name:10s} {totals[('A', 'read')]:9d} {totals[('A', 'write')]:9d} "
              f"{totals[('B', 'read')]:9d} {totals[('B', 'write')]:9d} {memories['access_mw']:10.3f} "
              f"{memories['pins_mw']:8.3f} {memories['leakage_mw']:11.4f}")

    misses = 0
    for name in WORKLOADS:
        entry = power[name]
        share = 100.0 * entry["annotated"] / (entry["annotated"] + entry["unannotated"])
        if share < TRACED:
            misses += 1
            print(f"power_budget: {name} has activity from the trace on {share:.1f}% of pins, under {TRACED:g}%, "
                  f"so the layout is not the traced netlist: FAIL")
    for name, part, limit, label in BUDGETS:
        share = 100.0 * power[name][part] / power["workload"][part]
        verdict = "PASS" if share <= limit else "FAIL"
        misses += verdict == "FAIL"
        print(f"power_budget: {label} is {share:.1f}% of full load, against at most {limit:g}%: {verdict}")
    verdict = "FAIL" if misses else "PASS"
    print(f"power_budget: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
