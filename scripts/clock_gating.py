#!/usr/bin/env python3
"""Share of flops behind two levels of clock gates in a gate-level netlist."""

import argparse
import collections
import re
import sys

from netlist import Netlist, NetlistError, read_lef_pins

SHARE = 90.0
LEVELS = 2
FLOP = re.compile(r"sg13g2_s?df")
GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
BUFFERS = {"sg13g2_buf": "X", "sg13g2_inv": "Y", "sg13g2_dlygate": "X"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        directions, _ = read_lef_pins(arguments.lef)
        netlist = Netlist(arguments.netlist)
        drivers, _ = netlist.connections(directions)
    except NetlistError as error:
        print(f"clock_gating: cannot count: {error}")
        print("clock_gating: FAIL")
        return 2

    # walk each clock net back to its root, counting gates on the way
    traced = {}

    def trace(net):
        path = []
        levels = 0
        root = None
        while root is None:
            if net in traced:
                levels_above, root = traced[net]
                levels += levels_above
                break
            path.append((net, levels))
            owner, pin = drivers.get(net, (None, None))
            if owner is None:
                root = f"undriven {net}"
                break
            if owner == "":
                root = pin
                break
            master, pins = netlist.instances[owner]
            if master in GATES and pin == "GCLK":
                levels += 1
                net = netlist.canonical(pins["CLK"][0])
            elif any(master.startswith(prefix) and pin == output for prefix, output in BUFFERS.items()):
                net = netlist.canonical(pins["A"][0])
            else:
                root = f"{master}/{pin}"
            if len(path) > 10000:
                raise NetlistError(f"clock loop through {net}")
        for seen, below in path:
            traced[seen] = (levels - below, root)
        return levels, root

    flops = [(name, pins) for name, (master, pins) in netlist.instances.items() if FLOP.match(master)]
    if not flops:
        print("clock_gating: cannot count: the netlist has no flops")
        print("clock_gating: FAIL")
        return 2
    by_levels = collections.Counter()
    by_root = collections.Counter()
    shallow = collections.Counter()
    try:
        for name, pins in flops:
            if "CLK" not in pins:
                raise NetlistError(f"flop {name} has no clock connection")
            levels, root = trace(netlist.canonical(pins["CLK"][0]))
            by_levels[min(levels, 3)] += 1
            by_root[root] += 1
            if levels < LEVELS:
                parts = re.sub(r"\$.*", "", name).split(".")
                shallow[(".".join(parts[:max(1, min(2, len(parts) - 1))]), root, levels)] += 1
    except NetlistError as error:
        print(f"clock_gating: cannot count: {error}")
        print("clock_gating: FAIL")
        return 2

    gates = sum(1 for master, _ in netlist.instances.values() if master in GATES)
    covered = sum(count for levels, count in by_levels.items() if levels >= LEVELS)
    share = 100.0 * covered / len(flops)
    print(f"clock_gating: {arguments.netlist}")
    print(f"clock_gating: {len(flops)} flops, {gates} clock gates")
    for levels in sorted(by_levels):
        label = f"{levels}+" if levels == 3 else str(levels)
        print(f"clock_gating: {by_levels[levels]:6d} flops behind {label} gate levels")
    for root, count in by_root.most_common():
        print(f"clock_gating: {count:6d} flops clocked from {root}")
    for (group, root, levels), count in sorted(shallow.items()):
        print(f"clock_gating: {count:6d} flops of {group} behind {levels} levels from {root}")
    verdict = "PASS" if share >= SHARE else "FAIL"
    print(f"clock_gating: {share:.2f}% of flops behind {LEVELS} or more levels, against at least {SHARE:g}%: {verdict}")
    print(f"clock_gating: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
