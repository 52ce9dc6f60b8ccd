#!/usr/bin/env python3
"""Counted power of each memory instance in one workload window, for the drop analysis."""

import argparse
import sys

from sram_power import MeasureError, read_liberty, workload_memory_power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the macro's Liberty at the power corner")
    parser.add_argument("--cell", required=True)
    parser.add_argument("folder", help="a workload's folder with gate.log, window.txt and window.saif")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        liberty = read_liberty(arguments.liberty, arguments.cell)
        power = workload_memory_power(arguments.folder, liberty)
    except MeasureError as error:
        print(f"memory_power_table: cannot measure: {error}")
        return 2
    with open(arguments.output, "w") as handle:
        handle.write(f"# instance  total_mw  access_mw  pins_mw  leakage_mw  ({liberty['corner']}, "
                     f"window {power['window_ns']:.0f} ns)\n")
        for macro, entry in sorted(power["macros"].items()):
            total = entry["access_mw"] + entry["pins_mw"] + entry["leakage_mw"]
            handle.write(f"{macro} {total:.6f} {entry['access_mw']:.6f} {entry['pins_mw']:.6f} "
                         f"{entry['leakage_mw']:.6f}\n")
    print(f"memory_power_table: {len(power['macros'])} memories, {power['total_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
