#!/usr/bin/env python3
"""Sum up the antenna check's verbose report for the memory inputs: for each kind of pin, the
cumulative metal ratio (median and worst, with the worst one's layer), and the pins over their limit."""

import argparse
import collections
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="verbose report of the antenna check")
    parser.add_argument("--master", required=True, help="memory cell whose pins are counted")
    arguments = parser.parse_args()

    pins = {}
    pin = layer = None
    try:
        handle = open(arguments.report)
    except OSError as error:
        sys.exit(f"antenna table: cannot read {arguments.report}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "Pin:":
                pin = words[1] if len(words) > 2 and words[2] == f"({arguments.master})" else None
                if pin:
                    pins[pin] = {}
                layer = None
            elif pin and words[0] == "Layer:":
                layer = words[1]
            elif pin and layer in METALS and line.strip().startswith("Partial area ratio:"):
                pins[pin].setdefault(layer, [float(words[3]), 0.0])
            elif pin and layer in METALS and line.strip().startswith("Cumulative area ratio:") \
                    and len(pins[pin].get(layer, [])) == 2:
                pins[pin][layer][1] = float(words[3])
                pins[pin][layer].append(None)
            elif pin and layer in METALS and line.strip().startswith("Required ratio:") \
                    and "(Cumulative area)" in line and len(pins[pin].get(layer, [])) == 3 \
                    and pins[pin][layer][2] is None:
                pins[pin][layer][2] = float(words[2])
    if not pins:
        sys.exit(f"antenna table: no pin of {arguments.master} in {arguments.report}")

    # peak layer of each pin, and the pins over the limit by layer and by pin kind
    over = collections.Counter()
    by_kind = collections.defaultdict(list)
    for name, layers in pins.items():
        if not layers:
            sys.exit(f"antenna table: {name} has no metal figures")
        if any(len(figures) != 3 or figures[2] is None for figures in layers.values()):
            sys.exit(f"antenna table: {name} lacks a cumulative ratio or its requirement")
        peak_layer, (_, peak, _) = max(layers.items(), key=lambda item: item[1][1])
        kind = re.sub(r"\[\d+\]$", "", name.split("/")[-1])
        broken = [layer for layer, (_, ratio, required) in layers.items() if ratio > required]
        by_kind[kind].append((peak, peak_layer, bool(broken)))
        if broken:
            over[broken[0]] += 1
    print(f"{len(pins)} memory input pins, {sum(over.values())} over their cumulative ratio limit")
    print(f"{'pin':16s} {'pins':>5s} {'median':>7s} {'worst':>7s}  worst layer  over")
    for kind in sorted(by_kind):
        figures = sorted(by_kind[kind])
        worst, layer, _ = figures[-1]
        print(f"{kind:16s} {len(figures):5d} {figures[len(figures) // 2][0]:7.1f} {worst:7.1f}  {layer:12s}"
              f"{sum(1 for _, _, broken in figures if broken):5d}")
    for layer in METALS:
        if over[layer]:
            print(f"over the limit first on {layer}: {over[layer]} pins")


if __name__ == "__main__":
    main()
