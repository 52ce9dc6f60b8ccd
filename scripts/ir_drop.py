#!/usr/bin/env python3
"""Static drop on VDD and VSS at the idle and two-port workloads, with full load alongside."""

import argparse
import os
import re
import sys
import tomllib

JUDGED = ("idle", "two_ports")
REFERENCE = "workload"


class MeasureError(Exception):
    pass


def read_drops(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    traced = re.search(r"^saif\s+(\d+)", text, re.M)
    untraced = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not traced or not untraced:
        raise MeasureError(f"{path} lacks the activity annotation")
    if int(traced.group(1)) < 0.95 * (int(traced.group(1)) + int(untraced.group(1))):
        raise MeasureError(f"{path}: under 95% of pins have traced activity, so the layout is not the traced netlist")
    drops = {}
    for block in re.findall(r"#+ IR report #+(.*?)#{10,}", text, re.S):
        net = re.search(r"Net\s*:\s*(\S+)", block)
        supply = re.search(r"Supply voltage\s*:\s*(\S+)", block)
        worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)", block)
        if not net or not supply or not worst:
            raise MeasureError(f"{path}: unreadable drop report")
        drops[net.group(1)] = float(worst.group(1))
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise MeasureError(f"{path} has no drop report for {net}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="one subfolder a workload, each with power.log")
    parser.add_argument("--limits", default="signoff/harlane_ec.limits.toml")
    parser.add_argument("--supply", type=float, default=1.2)
    arguments = parser.parse_args()
    try:
        with open(arguments.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        drops = {name: read_drops(os.path.join(arguments.folder, name, "power.log")) for name in JUDGED + (REFERENCE,)}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir_drop: cannot measure: {error}")
        print("ir_drop: FAIL")
        return 2
    except MeasureError as error:
        print(f"ir_drop: cannot measure: {error}")
        print("ir_drop: FAIL")
        return 2

    print(f"ir_drop: fed at the six taps of each rail, {arguments.supply:g} V typical corner")
    misses = 0
    for name in JUDGED + (REFERENCE,):
        for net in ("VDD", "VSS"):
            drop = drops[name][net]
            percent = 100.0 * drop / arguments.supply
            if name == REFERENCE:
                print(f"ir_drop: {name:10s} {net} {1e3 * drop:7.2f} mV {percent:5.2f}% (full load, judged by the sign-off)")
                continue
            verdict = "PASS" if percent <= limit else "FAIL"
            misses += verdict == "FAIL"
            print(f"ir_drop: {name:10s} {net} {1e3 * drop:7.2f} mV {percent:5.2f}%, against at most {limit:g}%: {verdict}")
    # the drop follows the power analysis, whose macro figure at two ports reads low
    print("ir_drop: note: the drop takes the power analysis's macro power, which at two ports is far under "
          "the counted figure that power_budget prints beside it, so the two-port drop is a lower bound")
    verdict = "FAIL" if misses else "PASS"
    print(f"ir_drop: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
