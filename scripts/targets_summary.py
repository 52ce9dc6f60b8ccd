#!/usr/bin/env python3
"""Verdicts of the target scripts, held against the open items in signoff/pending."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()

    listed = set()
    if os.path.exists(arguments.pending):
        with open(arguments.pending) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    listed.add(words[0])

    problems = 0
    for name in arguments.names:
        key = f"targets-{name}"
        path = os.path.join(arguments.logs, f"{name}.log")
        verdict = None
        if os.path.exists(path):
            with open(path) as handle:
                lines = [line.strip() for line in handle if line.strip()]
            match = re.match(r"^\S+: (PASS|FAIL)$", lines[-1]) if lines else None
            verdict = match.group(1) if match else None
        if verdict is None:
            print(f"targets: {name}: no verdict in {path}")
            problems += 1
        elif verdict == "FAIL" and key not in listed:
            print(f"targets: {name}: FAIL, and signoff/pending has no row {key}")
            problems += 1
        elif verdict == "FAIL":
            print(f"targets: {name}: FAIL, open as {key}")
        elif key in listed:
            print(f"targets: {name}: PASS, so the row {key} must leave signoff/pending")
            problems += 1
        else:
            print(f"targets: {name}: PASS")
    print(f"targets: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
