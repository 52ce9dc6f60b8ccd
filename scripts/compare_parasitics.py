#!/usr/bin/env python3
"""The hand-off parasitics of each corner against sign-off's extraction of the same DEF."""

import argparse
import hashlib
import json
import re
import sys

CAPACITANCE_TOLERANCE = 0.005
SLACK_TOLERANCE_NS = 0.005
UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


class CompareError(Exception):
    pass


def total_capacitance(path):
    """Sum of the nets' totals in pF, as sign-off reports its wire capacitance."""
    unit, total, nets = None, 0.0, 0
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    _, value, name = line.split()
                    unit = float(value) * UNITS[name.upper()]
                elif line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    nets += 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise CompareError(f"cannot read {path}: {error}")
    if unit is None or not nets:
        raise CompareError(f"{path} has no C_UNIT or no nets")
    return total * unit, nets


def slack(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    found = re.findall(r"^corner slack: setup (\S+) hold (\S+)$", text, re.M)
    if len(found) != 1:
        raise CompareError(f"{path} has no slack line")
    return tuple(float(value) for value in found[0])


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def rst_table(rows):
    header = ["corner", "C hand-off (pF)", "C sign-off (pF)", "C difference",
              "setup hand-off (ns)", "setup sign-off (ns)", "hold hand-off (ns)", "hold sign-off (ns)", "result"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run that extracted the DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("CORNER", "SPEF", "LOG"),
                        help="sign-off's extraction of a corner and its timing log")
    parser.add_argument("--handoff", nargs=3, action="append", default=[], metavar=("CORNER", "SPEF", "LOG"))
    parser.add_argument("--rst", help="write the table here")
    arguments = parser.parse_args()
    signoff = {corner: (spef, log) for corner, spef, log in arguments.corner}
    handoff = {corner: (spef, log) for corner, spef, log in arguments.handoff}
    faults, rows = [], []
    try:
        with open(arguments.signoff_report) as handle:
            inputs = json.load(handle).get("inputs", {})
        if digest(arguments.layout) not in inputs.values():
            raise CompareError(f"{arguments.signoff_report} names no input with the digest of {arguments.layout}")
        if not handoff or set(handoff) != set(signoff):
            raise CompareError(f"corners of the hand-off {sorted(handoff)} and of sign-off {sorted(signoff)} differ")
        for corner in handoff:
            ours, nets = total_capacitance(handoff[corner][0])
            theirs, signoff_nets = total_capacitance(signoff[corner][0])
            our_slack, their_slack = slack(handoff[corner][1]), slack(signoff[corner][1])
            share = ours / theirs - 1
            result = []
            if nets != signoff_nets:
                result.append(f"{nets} nets against {signoff_nets}")
            if abs(share) > CAPACITANCE_TOLERANCE:
                result.append(f"total capacitance {ours:.2f} pF against {theirs:.2f} pF ({share:+.2%})")
            for check, mine, other in zip(("setup", "hold"), our_slack, their_slack):
                if abs(mine - other) > SLACK_TOLERANCE_NS:
                    result.append(f"{check} slack {mine:.4f} ns against {other:.4f} ns")
            for text in result:
                faults.append(f"{corner} {text}")
            rows.append([corner, f"{ours:.2f}", f"{theirs:.2f}", f"{share:+.3%}", f"{our_slack[0]:.4f}",
                         f"{their_slack[0]:.4f}", f"{our_slack[1]:.4f}", f"{their_slack[1]:.4f}",
                         "miss" if result else "agrees"])
            print(f"compare parasitics: {corner}: {ours:.2f} pF against {theirs:.2f} pF ({share:+.3%}), setup "
                  f"{our_slack[0]:.4f} against {their_slack[0]:.4f} ns, hold {our_slack[1]:.4f} against "
                  f"{their_slack[1]:.4f} ns")
    except (CompareError, OSError, ValueError) as error:
        print(f"compare parasitics: FAIL {error}")
        return 2
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(rst_table(rows))
    for fault in faults:
        print(f"compare parasitics: FAIL {fault}")
    if faults:
        return 1
    print(f"compare parasitics: PASS, every corner within {CAPACITANCE_TOLERANCE:.1%} of sign-off's capacitance "
          f"and {SLACK_TOLERANCE_NS * 1000:g} ps of its slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
