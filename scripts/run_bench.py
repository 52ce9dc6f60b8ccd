#!/usr/bin/env python3
"""Run a simulation with a time limit and turn its closing line into a target verdict."""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        print(f"{arguments.name}: cannot run {command[0]}")
        print(f"{arguments.name}: FAIL")
        return 2
    except subprocess.TimeoutExpired:
        print(f"{arguments.name}: no end after {arguments.timeout:.0f} s")
        print(f"{arguments.name}: FAIL")
        return 2
    lines = (result.stdout + result.stderr).splitlines()
    for line in lines:
        print(line)
    passed = result.returncode == 0 and arguments.pass_line in lines and not any("FAIL" in line for line in lines)
    print(f"{arguments.name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
