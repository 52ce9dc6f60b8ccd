#!/usr/bin/env python3
"""Compares the outline and pins of two abstracts of the block: size, class, and each pin's
direction, use and port shapes. Antenna figures follow the routing and are not compared."""

import argparse
import re
import sys


class ReadError(Exception):
    pass


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    macro = {"size": None, "class": None, "pins": {}}
    pin = None
    layer = None
    found = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            found = True
        elif words[0] == "SIZE" and found:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and found and pin is None:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) < 5:
                raise ReadError(f"{path}:{number}: a pin shape without its layer or corners")
            pin["shapes"].append((layer, *(round(float(value), 3) for value in words[1:5])))
        elif pin is not None and words[0] in ("POLYGON", "VIA"):
            raise ReadError(f"{path}:{number}: a pin shape of kind {words[0]}, which this comparison does not read")
    if not found or macro["size"] is None or not macro["pins"]:
        raise ReadError(f"{path} holds no macro with a size and pins")
    for name, entry in macro["pins"].items():
        if not entry["shapes"]:
            raise ReadError(f"{path}: pin {name} has no port shape")
        entry["shapes"].sort()
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the released block")
    parser.add_argument("candidate", help="abstract of the new layout")
    arguments = parser.parse_args()
    try:
        reference = read_abstract(arguments.reference)
        candidate = read_abstract(arguments.candidate)
    except (ReadError, ValueError, IndexError) as error:
        print(f"compare_abstract: cannot compare: {error}")
        print("compare_abstract: FAIL")
        return 2

    differences = []
    for key in ("size", "class"):
        if reference[key] != candidate[key]:
            differences.append(f"{key} {reference[key]} against {candidate[key]}")
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            differences.append(f"pin {name} is missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name} is new")
            continue
        for key in ("direction", "use", "shapes"):
            if reference["pins"][name][key] != candidate["pins"][name][key]:
                differences.append(f"pin {name} {key} {reference['pins'][name][key]} against "
                                   f"{candidate['pins'][name][key]}")
    width, height = candidate["size"]
    print(f"compare_abstract: outline {width:g} x {height:g} um, {len(candidate['pins'])} pins against "
          f"{len(reference['pins'])} in the reference")
    for line in differences[:20]:
        print(f"compare_abstract: {line}")
    if differences:
        print(f"compare_abstract: {len(differences)} differences: FAIL")
        return 1
    print("compare_abstract: outline, class and every pin's direction, use and shapes are equal: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
