#!/usr/bin/env python3
"""Capacitance of a SPEF file scaled to a corner; resistance stays as extracted."""

import argparse
import sys


def scale_file(source, target, scale):
    section = None
    nets = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    section = None
                    nets += 1
                    line = f"*D_NET {words[1]} {float(words[2]) * scale:.6g}\n"
                elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
            elif section == "*CAP" and len(words) in (3, 4):
                line = " ".join(words[:-1]) + f" {float(words[-1]) * scale:.6g}\n"
            writer.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        nets = scale_file(arguments.source, arguments.target, arguments.scale)
    except (OSError, ValueError, IndexError) as error:
        print(f"scale spef: FAIL {error}")
        return 1
    if not nets:
        print(f"scale spef: FAIL {arguments.source} has no nets")
        return 1
    print(f"scale spef: {nets} nets of {arguments.source} at {arguments.scale:g} times their capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
