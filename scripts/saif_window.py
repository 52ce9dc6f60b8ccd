#!/usr/bin/env python3
"""Restrict a SAIF file to one scope and to the window it was traced over.

The simulator starts counting toggles and high time at $dumpvars but reports the
whole simulated time as DURATION and the rest as low time, so both are set to the
window here. Only the instances on the way to the scope and below it are kept."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--scope", required=True, help="instance path, / between names")
    parser.add_argument("saif")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        with open(arguments.saif) as handle:
            text = handle.read()
    except OSError as error:
        print(f"saif_window: cannot read {arguments.saif}: {error.strerror}")
        return 2
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        print(f"saif_window: {arguments.saif} has no TIMESCALE or DURATION")
        return 2
    per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0, "us": 1e-3}[scale.group(2)] / int(scale.group(1))
    end = int(duration.group(1))
    window = round((arguments.to_ns - arguments.from_ns) * per_ns)
    if abs(end - arguments.to_ns * per_ns) > per_ns or window <= 0:
        print(f"saif_window: the trace ends at {end / per_ns:.0f} ns, not at the window's end {arguments.to_ns:.0f} ns")
        return 2

    def net(match):
        high = int(match.group(2))
        z = int(match.group(3))
        x = int(match.group(4))
        return f"(T0 {window - high - z - x}) (T1 {high}) (TZ {z}) (TX {x})"

    text = text.replace(duration.group(0), f"(DURATION {window})", 1)
    text, count = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", net, text)

    # keep the scope's subtree and the instance lines above it
    scope = arguments.scope.split("/")
    kept = []
    path = []
    openers = []
    found = False
    for line in text.splitlines():
        words = line.split()
        inside = len(path) >= len(scope) and path[:len(scope)] == scope
        if words[:1] == ["(INSTANCE"] and len(words) > 1:
            path.append(words[1])
            keep = path[:len(scope)] == scope[:len(path)]
            found |= path == scope
            openers.append((True, keep))
        elif line.count("(") > line.count(")"):
            keep = not path or inside
            openers.append((False, keep))
        elif line.strip() == ")" and openers:
            instance, keep = openers.pop()
            if instance:
                path.pop()
        else:
            keep = not path or inside
        if keep:
            kept.append(line)
    if not found or openers:
        print(f"saif_window: {arguments.saif} has no instance {arguments.scope}, or is cut short")
        return 2
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"saif_window: {count} nets over {window / per_ns:.0f} ns from {arguments.from_ns:.0f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
