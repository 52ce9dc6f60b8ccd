#!/usr/bin/env python3
"""Failing endpoints of the sign-off's timing tables, counted by path class."""

import argparse
import re
import sys
from collections import defaultdict

# first match wins; each names the start and the end of a path as the sign-off prints them
CLASSES = [
    ("memory read and collar compare", r"u_macro/[AB]_DOUT\[", r"u_collar\."),
    ("memory read into the datapath", r"u_macro/[AB]_DOUT\[", r""),
    ("memory inputs and BIST broadcast", r"", r"u_macro/"),
    ("BIST controller and collars", r"u_mbist\.|u_collar\.", r"u_mbist\.|u_collar\."),
    ("ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("ports", r"", r"^[a-z_]+(\[\d+\])?$"),
    ("configuration", r"u_config\.|u_coef_access\.|entry_lane|coefficient_word", r""),
    ("configuration", r"", r"u_config\.|u_coef_access\.|coefficient_word"),
    ("lane products and updates", r"", r"u_lane\.(word_updated|word_write|word_spare|product|update_product)\["),
    ("adder tree and residual", r"", r"channel_sum|u_residual\.|u_estimate\."),
]
ORDER = list(dict.fromkeys(name for name, _, _ in CLASSES)) + ["other"]


def path_class(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def pattern(name):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_table(path, check):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: a slack line of {len(fields)} fields")
            if fields[2] != check or fields[1] != ("max" if check == "setup" else "min"):
                continue
            rows.append((float(fields[4]), fields[6], fields[5]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="MODE/CORNER=sta.tsv of a sign-off run")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("--paths", type=int, default=12, help="path groups listed under the table")
    parser.add_argument("--memories", action="store_true",
                        help="each memory's worst read and input slack, and the lead window they leave")
    arguments = parser.parse_args()

    for item in arguments.tables:
        label, _, path = item.partition("=")
        try:
            rows = read_table(path, arguments.check)
        except (OSError, ValueError) as error:
            print(f"slack_classes: cannot read {path}: {error}", file=sys.stderr)
            return 2
        if not rows:
            print(f"slack_classes: {path} has no {arguments.check} endpoint", file=sys.stderr)
            return 2

        failing = [row for row in rows if row[0] < 0]
        classes = defaultdict(list)
        groups = defaultdict(list)
        for slack, start, end in rows:
            classes[path_class(start, end)].append(slack)
            if slack < 0:
                groups[(pattern(start), pattern(end))].append(slack)

        print(f"{label}: {len(failing)} of {len(rows)} {arguments.check} endpoints fail, "
              f"worst {min(row[0] for row in rows):.3f} ns, total {sum(row[0] for row in failing):.2f} ns")
        print(f"  {'class':36} {'endpoints':>9} {'failing':>8} {'worst ns':>9} {'total ns':>9}")
        for name in ORDER:
            slacks = classes.get(name, [])
            missed = [slack for slack in slacks if slack < 0]
            worst = f"{min(slacks):9.3f}" if slacks else f"{'':>9}"
            print(f"  {name:36} {len(slacks):9d} {len(missed):8d} {worst} {sum(missed):9.2f}")
        ranked = sorted(groups.items(), key=lambda item: min(item[1]))
        for (start, end), slacks in ranked[:arguments.paths]:
            print(f"    {len(slacks):4d} {min(slacks):7.3f}  {start} -> {end}")
        if arguments.memories and memory_windows(rows) != 14:
            print(f"slack_classes: {path} does not time 14 memories on both sides", file=sys.stderr)
            return 2
    return 0


# a later memory clock moves both sides alike: reads gain what inputs lose, so a memory's
# lead can change by no less than its read miss and no more than its input slack
def memory_windows(rows):
    read = defaultdict(lambda: float("inf"))
    inputs = defaultdict(lambda: float("inf"))
    for slack, start, end in rows:
        if "u_macro/" in start:
            memory = start.split("/")[0]
            read[memory] = min(read[memory], slack)
        if "u_macro/" in end:
            memory = end.split("/")[0]
            inputs[memory] = min(inputs[memory], slack)
    memories = sorted(set(read) & set(inputs))
    print(f"  {'memory':58} {'read ns':>8} {'input ns':>8} {'window ns':>9}")
    for memory in memories:
        window = read[memory] + inputs[memory]
        print(f"  {memory:58} {read[memory]:8.3f} {inputs[memory]:8.3f} {window:9.3f}")
    return len(memories)


if __name__ == "__main__":
    sys.exit(main())
