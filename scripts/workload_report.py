#!/usr/bin/env python3
"""Power by group and by rail and the static drop of one workload run, as a hand-off report."""

import argparse
import csv
import hashlib
import re
import sys

# the analysis's group names, in the order of the report
GROUPS = [("Sequential", "registers"), ("Clock", "clock tree"), ("Combinational", "combinational"),
          ("Macro", "memories"), ("Pad", "pads")]
RAILS = ("VDD", "VSS")
DROP_CASES = (("counted", "memories counted at their pins"), ("analysis", "memories as the analysis gives them"))


class ReportError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def read_groups(path):
    text = read_text(path)
    groups = {}
    for name, _ in GROUPS + [("Total", "total")]:
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise ReportError(f"{path} has no {name} row")
        groups[name] = [1e3 * float(value) for value in match.groups()]
    return groups


def read_log(path):
    """Pin annotation and the drop reports of the analysis, in the order the script ran them."""
    text = read_text(path)
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise ReportError(f"{path} lacks the activity annotation")
    drops = {}
    pattern = r"^workload_reports: drop of (\w+) with the (analysis|counted)\S* memory power$(.*?)^#{30,}$"
    for net, case, body in re.findall(pattern, text, re.M | re.S):
        fields = {}
        for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"),
                           ("average_v", "Average IR drop"), ("worst_v", "Worstcase IR drop")):
            match = re.search(rf"^{label}\s*:\s*(\S+)", body, re.M)
            if not match:
                raise ReportError(f"{path}: the drop report of {net} ({case}) has no {label}")
            fields[key] = float(match.group(1))
        drops[(net, case)] = fields
    for net in RAILS:
        for case, _ in DROP_CASES:
            if (net, case) not in drops:
                raise ReportError(f"{path} has no drop report of {net} with the {case} memory power")
    return int(annotated.group(1)), int(unannotated.group(1)), drops


def read_memories(path):
    memories = {}
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise ReportError(f"{path}: unreadable line '{line}'")
        memories[words[0]] = [float(word) for word in words[1:]]
    if not memories:
        raise ReportError(f"{path} lists no memory")
    return memories


def read_masters(path):
    """Master of every component of the DEF."""
    masters = {}
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    words = line.split()
                    masters[words[1]] = words[2]
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not masters:
        raise ReportError(f"{path} has no COMPONENTS")
    return masters


def worst_nodes(path, supply, masters, physical):
    """Worst node of the rail, the worst one on a cell that draws current, and the worst memory array pin."""
    try:
        with open(path) as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise ReportError(f"{path} is not a voltage file of the drop analysis")
    worst = {}
    for row in rows[1:]:
        try:
            volts = float(row[5])
            node = {"instance": row[0], "terminal": row[1], "layer": row[2], "x": float(row[3]),
                    "y": float(row[4]), "drop_mv": 1e3 * (supply - volts if supply > 0 else volts)}
        except (IndexError, ValueError):
            raise ReportError(f"{path}: unreadable row {row}")
        node["master"] = masters.get(node["instance"])
        if node["master"] is None:
            raise ReportError(f"{path}: {node['instance']} is not a component of the layout")
        kinds = ["rail"]
        if node["master"] not in physical:
            kinds.append("cell")
        if node["terminal"] == "VDDARRAY!":
            kinds.append("array")
        for kind in kinds:
            if kind not in worst or node["drop_mv"] > worst[kind]["drop_mv"]:
                worst[kind] = node
    if "rail" not in worst:
        raise ReportError(f"{path} has no node")
    return worst


def place(node):
    name = node["instance"].replace("\\", "")
    return (f"{node['x']:9.2f} {node['y']:9.2f}  {node['layer']:8s} {name} "
            f"({node['master']}, {node['terminal']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True, help="the folder of the analysis: log, groups.txt, voltage files")
    parser.add_argument("--memories", required=True, help="counted power of each memory")
    parser.add_argument("--window", required=True, help="window.txt of the run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--physical", nargs="*", default=[], help="masters that draw no current (fill, antenna)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        groups = read_groups(f"{arguments.work}/groups.txt")
        annotated, unannotated, drops = read_log(f"{arguments.work}/analysis.log")
        memories = read_memories(arguments.memories)
        window = dict(line.split() for line in read_text(arguments.window).splitlines() if line.strip())
        masters = read_masters(arguments.def_file)
        worst = {}
        for net in RAILS:
            supply = arguments.supply if net == "VDD" else 0.0
            for case, _ in DROP_CASES:
                suffix = "voltage" if case == "counted" else "analysis"
                worst[(net, case)] = worst_nodes(f"{arguments.work}/{net}.{suffix}.csv", supply, masters,
                                                 set(arguments.physical))
        with open(arguments.def_file, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        start = float(window["power_from_ns"])
        end = float(window["power_to_ns"])
    except (ReportError, KeyError, ValueError) as error:
        print(f"workload_report: cannot report: {error}")
        return 2

    pins = annotated + unannotated
    cells = sum(groups[name][3] for name in ("Sequential", "Clock", "Combinational", "Pad"))
    counted = [sum(entry[index] for entry in memories.values()) for index in range(4)]
    total = cells + counted[0]
    lines = [
        f"Harlane-EC power and static drop, run {arguments.run}",
        "",
        f"layout      {arguments.def_file}",
        f"sha256      {digest}",
        f"commit      {arguments.commit}",
        f"parasitics  {arguments.spef}",
        f"activity    {arguments.run} on the final netlist, window {start:.0f} to {end:.0f} ns ({end - start:.0f} ns), "
        f"{annotated} of {pins} pins from the trace ({100.0 * annotated / pins:.1f}%)",
        f"corner      typ_1p20V_25C, VDD {arguments.supply:g} V",
        "",
        "Power by group as the analysis gives it (mW)",
        "",
        f"{'group':16s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}",
    ]
    for name, label in GROUPS + [("Total", "total")]:
        lines.append(f"{label:16s} " + " ".join(f"{value:10.3f}" for value in groups[name]))
    lines += [
        "",
        "Memories counted at their pins (mW)",
        "",
        f"{'memory':64s} {'access':>8s} {'pins':>8s} {'leakage':>8s} {'total':>8s}",
    ]
    for name, entry in sorted(memories.items()):
        lines.append(f"{name:64s} {entry[1]:8.3f} {entry[2]:8.3f} {entry[3]:8.4f} {entry[0]:8.3f}")
    lines.append(f"{'memories counted':64s} {counted[1]:8.3f} {counted[2]:8.3f} {counted[3]:8.4f} {counted[0]:8.3f}")
    lines += [
        "",
        "Power with the memories counted (mW)",
        "",
        f"standard cells   {cells:10.3f}",
        f"memories         {counted[0]:10.3f}",
        f"total            {total:10.3f}",
        "",
        "Power by rail (mW)",
        "",
        f"{'rail':10s} {'power':>10s} {'current mA':>11s} {'drop analysis':>14s}",
    ]
    for net in RAILS:
        lines.append(f"{net:10s} {total:10.3f} {total / arguments.supply:11.3f} "
                     f"{1e3 * drops[(net, 'counted')]['power_w']:14.3g}")
    lines += [
        "VDDARRAY   cannot be told apart: every power arc of the memory's Liberty relates to VDD, and the "
        "layout joins VDDARRAY! to VDD",
    ]
    for case, title in DROP_CASES:
        lines += [
            "",
            f"Static drop by rail, {title} (mV)",
            "",
            f"{'rail':10s} {'worst':>7s} {'%':>6s} {'average':>8s} {'reported':>9s} {'x um':>9s} {'y um':>9s}  "
            f"{'layer':8s} instance (master, terminal)",
        ]
        for net in RAILS:
            report = drops[(net, case)]
            node = worst[(net, case)]["rail"]
            lines.append(f"{net:10s} {node['drop_mv']:7.3f} {100.0 * node['drop_mv'] / 1e3 / arguments.supply:6.3f} "
                         f"{1e3 * report['average_v']:8.3f} {1e3 * report['worst_v']:9.3f} {place(node)}")
        blank = f"{'':6s} {'':8s} {'':9s}"
        for net in RAILS:
            node = worst[(net, case)].get("cell")
            if node:
                lines.append(f"{net + ' cell':10s} {node['drop_mv']:7.3f} {blank} {place(node)}")
        node = worst[("VDD", case)].get("array")
        if node:
            lines.append(f"{'VDDARRAY':10s} {node['drop_mv']:7.3f} {blank} {place(node)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"workload_report: {arguments.run}: {total:.3f} mW, worst drop "
          f"VDD {worst[('VDD', 'counted')]['rail']['drop_mv']:.3f} mV, VSS {worst[('VSS', 'counted')]['rail']['drop_mv']:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
