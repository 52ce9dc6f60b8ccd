#!/usr/bin/env python3
"""Parasitics for the slow and the fast corner of one layout.

A sign-off run writes one extraction a corner under its parasitics folder and lists the
SHA-256 of every file it read in report.json. The newest run that read this very DEF
gives both corners. Else the hand-off's files serve, if its copy of the layout is this
DEF, since they agree with sign-off's; without either, both take the typical extraction,
and the table says so."""

import argparse
import glob
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--slow-corner", required=True, help="e.g. slow_1p08V_125C")
    parser.add_argument("--fast-corner", required=True)
    parser.add_argument("--typical", default="", help="typical SPEF; empty for parasitics estimated from placement")
    parser.add_argument("--runs", nargs="*", default=sorted(glob.glob("build/signoff/*")))
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder with its input/source.txt")
    parser.add_argument("--design", default="harlane_ec")
    arguments = parser.parse_args()
    try:
        layout = digest(arguments.layout)
    except OSError as error:
        print(f"corner_parasitics: cannot read {arguments.layout}: {error.strerror}", file=sys.stderr)
        return 2

    # sign-off runs of this layout, newest first
    found = []
    for run in arguments.runs:
        report = os.path.join(run, "report.json")
        try:
            with open(report) as handle:
                inputs = json.load(handle).get("inputs", {})
        except (OSError, ValueError, AttributeError):
            continue
        spefs = [os.path.join(run, "parasitics", f"{corner}.spef")
                 for corner in (arguments.slow_corner, arguments.fast_corner)]
        if layout in inputs.values() and all(os.path.isfile(spef) and os.path.getsize(spef) for spef in spefs):
            found.append((os.path.getmtime(report), run, spefs))

    # the hand-off's corners, when its copy of the layout is this DEF
    handoff_spefs = [os.path.join(arguments.handoff, f"{arguments.design}.{corner}.spef") for corner in ("slow", "fast")]
    try:
        with open(os.path.join(arguments.handoff, "input", "source.txt")) as handle:
            handoff_layout = {line.split()[1]: line.split()[0] for line in handle if len(line.split()) == 2}
    except OSError:
        handoff_layout = {}
    handoff_ready = (handoff_layout.get("eco.def") == layout
                     and all(os.path.isfile(spef) and os.path.getsize(spef) for spef in handoff_spefs))

    # the flow itself writes no corner extraction today; take one if it ever does
    flow_spefs = [sorted(glob.glob(os.path.join(arguments.flow, "**", f"*{corner}*.spef"), recursive=True))
                  for corner in (arguments.slow_corner, arguments.fast_corner)]
    if found:
        _, run, (slow, fast) = max(found)
        print(f"slow\t{slow}\tthe sign-off's extraction at {arguments.slow_corner} ({run}, read this DEF)")
        print(f"fast\t{fast}\tthe sign-off's extraction at {arguments.fast_corner} ({run}, read this DEF)")
    elif handoff_ready:
        for corner, spef in zip(("slow", "fast"), handoff_spefs):
            print(f"{corner}\t{spef}\tthe hand-off's extraction of this DEF, which agrees with sign-off's")
    elif all(len(spefs) == 1 for spefs in flow_spefs):
        for corner, (spef,) in zip(("slow", "fast"), flow_spefs):
            print(f"{corner}\t{spef}\tthe flow's extraction")
    else:
        where = f"the typical extraction {arguments.typical}" if arguments.typical else "placement estimates"
        reason = (f"no per-corner extraction of this layout: no sign-off run under build/signoff read it, "
                  f"{arguments.handoff} holds no copy of it, and {arguments.flow} writes none, so both corners use {where}")
        for corner in ("slow", "fast"):
            print(f"{corner}\t{arguments.typical}\t{reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
