#!/usr/bin/env python3
"""Hold the hand-off power and drop reports to their own sums and to the power target's analysis."""

import argparse
import hashlib
import os
import re
import sys

GROUPS = ("registers", "clock tree", "combinational", "memories", "pads")
TARGET_GROUPS = {"registers": "Sequential", "clock tree": "Clock", "combinational": "Combinational",
                 "memories": "Macro", "pads": "Pad", "total": "Total"}
RAILS = ("VDD", "VSS")
DROP_TITLES = {"counted": "memories counted at their pins", "analysis": "memories as the analysis gives them"}
# sums of figures printed to 1 uW
ROUNDING_MW = 0.003
# the analysis prints the drop and the rail power to three digits
PRINTED = 0.005
# against the power target's own analysis of the same layout and window
TARGET_TOLERANCE = 0.001
TRACED = 95.0


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def section(text, title, path):
    match = re.search(rf"^{re.escape(title)}\n\n(.*?)(?:\n\n|\Z)", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no section '{title}'")
    return match.group(1).splitlines()


def numbers(line, count, path):
    try:
        values = [float(word) for word in line.split()[-count:]]
    except ValueError:
        raise CheckError(f"{path}: unreadable line '{line}'")
    return values


def read_report(path):
    text = read_text(path)
    report = {}
    for key in ("layout", "sha256", "commit", "activity"):
        match = re.search(rf"^{key}\s+(.+)$", text, re.M)
        if not match:
            raise CheckError(f"{path} has no {key} line")
        report[key] = match.group(1)
    traced = re.search(r"(\d+) of (\d+) pins from the trace", report["activity"])
    if not traced:
        raise CheckError(f"{path}: the activity line has no pin count")
    report["traced_pct"] = 100.0 * int(traced.group(1)) / int(traced.group(2))

    report["groups"] = {}
    for line in section(text, "Power by group as the analysis gives it (mW)", path)[1:]:
        name = line[:16].strip()
        report["groups"][name] = numbers(line, 4, path)
    report["memories"] = {}
    for line in section(text, "Memories counted at their pins (mW)", path)[1:]:
        report["memories"][line.split()[0] if not line.startswith("memories counted") else "counted"] = \
            numbers(line, 4, path)
    report["counted"] = {}
    for line in section(text, "Power with the memories counted (mW)", path):
        report["counted"][line[:16].strip()] = numbers(line, 1, path)[0]
    report["rails"] = {}
    for line in section(text, "Power by rail (mW)", path)[1:]:
        words = line.split()
        if words[0] == "VDDARRAY":
            report["rails"][words[0]] = line
        else:
            report["rails"][words[0]] = numbers(" ".join(words[:4]), 3, path)
    report["drops"] = {}
    for case, title in DROP_TITLES.items():
        rows = {}
        for line in section(text, f"Static drop by rail, {title} (mV)", path)[1:]:
            words = line.split()
            if words[0] in RAILS and words[1] != "cell":
                try:
                    rows[words[0]] = [float(word) for word in words[1:7]] + [words[7], words[8]]
                except (ValueError, IndexError):
                    raise CheckError(f"{path}: unreadable drop line '{line}'")
        report["drops"][case] = rows
    return report


def read_target(path):
    """Groups and drops of the power target's analysis log."""
    text = read_text(path)
    layout = re.search(r"Reading DEF file: (\S+)", text)
    if not layout:
        raise CheckError(f"{path} names no DEF")
    groups = {}
    for name in TARGET_GROUPS.values():
        match = re.search(rf"^{name}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"{path} has no {name} row")
        groups[name] = 1e3 * float(match.group(1))
    drops = {}
    for block in re.findall(r"#+ IR report #+(.*?)#{10,}", text, re.S):
        net = re.search(r"Net\s*:\s*(\S+)", block)
        worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)", block)
        if not net or not worst:
            raise CheckError(f"{path}: unreadable drop report")
        drops[net.group(1)] = 1e3 * float(worst.group(1))
    for net in RAILS:
        if net not in drops:
            raise CheckError(f"{path} has no drop report for {net}")
    return layout.group(1), groups, drops


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path} has no UNITS and rectangular DIEAREA ahead of its COMPONENTS")


def close(first, second, tolerance):
    return abs(first - second) <= tolerance


def check_run(run, arguments, digest, die):
    """Faults of one run's report, its maps and its agreement with the power target."""
    path = os.path.join(arguments.folder, f"{run}.rpt")
    report = read_report(path)
    faults = []
    if report["layout"] != arguments.def_file or report["sha256"] != digest:
        faults.append(f"the report is of {report['layout']} ({report['sha256'][:8]}), not of {arguments.def_file} "
                      f"({digest[:8]})")
    if report["traced_pct"] < TRACED:
        faults.append(f"{report['traced_pct']:.1f}% of pins have activity from the trace, under {TRACED:g}%")

    # groups and their sums
    groups = report["groups"]
    for name in GROUPS + ("total",):
        if name not in groups:
            raise CheckError(f"{path} has no group {name}")
    for name, values in groups.items():
        if not close(sum(values[:3]), values[3], ROUNDING_MW):
            faults.append(f"{name}: internal, switching and leakage add up to {sum(values[:3]):.3f} mW, "
                          f"not {values[3]:.3f} mW")
    for column, label in enumerate(("internal", "switching", "leakage", "total")):
        added = sum(groups[name][column] for name in GROUPS)
        if not close(added, groups["total"][column], ROUNDING_MW):
            faults.append(f"the groups' {label} power adds up to {added:.3f} mW, not the total {groups['total'][column]:.3f} mW")

    memories = report["memories"]
    if "counted" not in memories or len(memories) < 2:
        raise CheckError(f"{path} lists no counted memory")
    for column, label in enumerate(("access", "pins", "leakage", "total")):
        added = sum(values[column] for name, values in memories.items() if name != "counted")
        if not close(added, memories["counted"][column], ROUNDING_MW * len(memories)):
            faults.append(f"the memories' {label} power adds up to {added:.3f} mW, not {memories['counted'][column]:.3f} mW")
    for values in memories.values():
        if not close(sum(values[:3]), values[3], ROUNDING_MW):
            faults.append(f"a memory's parts add up to {sum(values[:3]):.3f} mW, not {values[3]:.3f} mW")

    counted = report["counted"]
    for name in ("standard cells", "memories", "total"):
        if name not in counted:
            raise CheckError(f"{path} has no line '{name}' under the power with the memories counted")
    cells = sum(groups[name][3] for name in GROUPS if name != "memories")
    if not close(cells, counted["standard cells"], ROUNDING_MW):
        faults.append(f"the standard cells are {counted['standard cells']:.3f} mW, but their groups add up to {cells:.3f} mW")
    if not close(counted["memories"], memories["counted"][3], ROUNDING_MW):
        faults.append("the counted memory power differs between its two tables")
    if not close(counted["standard cells"] + counted["memories"], counted["total"], ROUNDING_MW):
        faults.append(f"standard cells and memories add up to {counted['standard cells'] + counted['memories']:.3f} mW, "
                      f"not the total {counted['total']:.3f} mW")

    # rails
    for net in RAILS:
        if net not in report["rails"]:
            raise CheckError(f"{path} has no rail {net}")
        power, current, analysis = report["rails"][net]
        if not close(power, counted["total"], ROUNDING_MW) or not close(current * 1.2, power, 0.01):
            faults.append(f"rail {net} carries {power:.3f} mW ({current:.3f} mA), not the total {counted['total']:.3f} mW")
        if abs(analysis - power) > PRINTED * power + 0.05:
            faults.append(f"the drop analysis fed {net} with {analysis:.1f} mW, not the total {power:.1f} mW")
    if "VDDARRAY" not in report["rails"]:
        raise CheckError(f"{path} says nothing of the memories' array supply")

    # drops and their worst points
    x0, y0, x1, y1 = die
    for case in DROP_TITLES:
        for net in RAILS:
            if net not in report["drops"][case]:
                raise CheckError(f"{path} has no {case} drop of {net}")
            worst, percent, average, printed, x, y, layer, instance = report["drops"][case][net]
            if worst <= 0 or average > worst or abs(worst - printed) > PRINTED * worst + 0.0005:
                faults.append(f"{net} ({case}): the worst drop {worst:.3f} mV does not match the analysis's "
                              f"{printed:.3f} mV with the average {average:.3f} mV")
            if not close(percent, worst / 12.0, 0.001):
                faults.append(f"{net} ({case}): {worst:.3f} mV is not {percent:.3f}% of 1.2 V")
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                faults.append(f"{net} ({case}): the worst point ({x}, {y}) lies outside the die")

    # maps
    for net in RAILS:
        picture = os.path.join(arguments.folder, f"{run}_{net}.png")
        try:
            with open(picture, "rb") as handle:
                if handle.read(8) != b"\x89PNG\r\n\x1a\n":
                    faults.append(f"{picture} is not a PNG")
        except OSError as error:
            raise CheckError(f"cannot read {picture}: {error.strerror}")

    # the power target's analysis of the same layout and window
    target_path = os.path.join(arguments.reference, run, "power.log")
    layout, target_groups, target_drops = read_target(target_path)
    if os.path.realpath(layout) != os.path.realpath(arguments.def_file):
        faults.append(f"the power target analysed {layout}, not {arguments.def_file}")
    for name, target_name in TARGET_GROUPS.items():
        ours = groups[name][3]
        theirs = target_groups[target_name]
        if not close(ours, theirs, max(TARGET_TOLERANCE * theirs, 0.001)):
            faults.append(f"{name}: {ours:.3f} mW here, {theirs:.3f} mW in the power target")
    for net in RAILS:
        ours = report["drops"]["analysis"][net][0]
        theirs = target_drops[net]
        if abs(ours - theirs) > PRINTED * theirs + 0.0005:
            faults.append(f"{net}: drop {ours:.3f} mV here, {theirs:.3f} mV in the power target")
    summary = (f"{run:10s} {counted['standard cells']:8.3f} {counted['memories']:8.3f} {counted['total']:8.3f} "
               f"{report['drops']['counted']['VDD'][0]:7.3f} {report['drops']['counted']['VSS'][0]:7.3f} "
               f"{groups['total'][3]:8.3f} {target_groups['Total']:8.3f} "
               f"{report['drops']['analysis']['VDD'][0]:7.3f} {target_drops['VDD']:7.3f}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder with RUN.rpt and RUN_NET.png")
    parser.add_argument("--reference", required=True, help="the power target's folder, RUN/power.log")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the reports must name")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    summaries = []
    try:
        with open(arguments.def_file, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        die = read_die(arguments.def_file)
        for run in arguments.runs:
            faults, summary = check_run(run, arguments, digest, die)
            summaries.append(summary)
            for fault in faults:
                print(f"check_power_report: {run}: {fault}")
            failed += bool(faults)
    except (OSError, CheckError) as error:
        print(f"check_power_report: cannot check: {error}")
        print("check_power_report: FAIL")
        return 2
    print(f"check_power_report: {'run':10s} {'cells':>8s} {'SRAM':>8s} {'total':>8s} {'VDD':>7s} {'VSS':>7s} "
          f"{'analysis':>8s} {'target':>8s} {'VDD an.':>7s} {'target':>7s}")
    for summary in summaries:
        print(f"check_power_report: {summary}")
    print(f"check_power_report: {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
