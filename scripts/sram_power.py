#!/usr/bin/env python3
"""Memory power of one workload, counted at the macro pins and priced with the macro's Liberty.

The gate-level run of the power window prints, for every macro, the edges at each clock
pin and the toggles at each other input, split by the levels of that port's MEN, WEN and
REN (tests/gate/sram_accesses.sv). Each count is priced with the internal-power arc of its
pin whose condition holds in that state, and the cell's leakage is added."""

import argparse
import collections
import os
import re
import sys

CLOCK_PINS = ("A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK")
# a read, a write and both at once, as the clock arcs' conditions name them
ACCESS_STATES = {"read": (True, False, True), "write": (True, True, False), "read and write": (True, True, True)}
COUNT_LINE = re.compile(r"^SRAM COUNT (\S+) (\w+) (rise|fall) (\w+),(\w+),(\w+)((?: \d+){8})$")
PORT_SUFFIX = re.compile(r"\.u_accesses\.u_port_[ab]$")


class MeasureError(Exception):
    pass


# Liberty: groups, simple and complex attributes
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    return TOKEN.findall(text)


def parse_group(items, position):
    """Body of a group from just after its '{'; returns (attributes, groups, position)."""
    attributes = {}
    groups = []
    while position < len(items):
        item = items[position]
        if item == "}":
            return attributes, groups, position + 1
        if item == ";":
            position += 1
            continue
        name = item
        position += 1
        if position < len(items) and items[position] == ":":
            value = items[position + 1].strip('"')
            attributes[name] = value
            position += 2
        elif position < len(items) and items[position] == "(":
            end = items.index(")", position)
            arguments = [word.strip('"') for word in items[position + 1:end] if word != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                body, children, position = parse_group(items, position + 1)
                groups.append((name, arguments, body, children))
            else:
                attributes.setdefault(name, arguments)
        else:
            raise MeasureError(f"unreadable Liberty near '{name}'")
    raise MeasureError("the Liberty file ends inside a group")


def condition(text, names):
    """A when string as a function of a state; only !, &, *, |, + and parentheses."""
    expression = text.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    for word in re.findall(r"[A-Za-z_]\w*", expression):
        if word not in ("not", "and", "or") and word not in names:
            raise MeasureError(f"the condition '{text}' names {word}, which the count does not record")
    try:
        code = compile(expression.strip(), "when", "eval")
    except SyntaxError:
        raise MeasureError(f"unreadable condition '{text}'")
    return lambda state: bool(eval(code, {"__builtins__": {}}, dict(zip(names, state))))


def scalar(group, name):
    for child, arguments, body, _ in group[3]:
        if child == name:
            if arguments != ["scalar"]:
                raise MeasureError(f"{name} is a table ({arguments}); only scalar energies are priced")
            values = body.get("values")
            if not values or len(values) != 1:
                raise MeasureError(f"{name} has no single value")
            return float(values[0])
    raise MeasureError(f"an internal_power group has no {name}")


def read_liberty(path, cell_name):
    try:
        with open(path) as handle:
            items = tokens(handle.read())
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    if items[:2] != ["library", "("] or items[3:5] != [")", "{"]:
        raise MeasureError(f"{path} is not a Liberty library")
    library, groups, _ = parse_group(items, 5)
    corner = items[2].strip('"')
    capacitance = library.get("capacitive_load_unit")
    voltage = re.fullmatch(r"1(m?)V", library.get("voltage_unit", ""))
    leakage_unit = re.fullmatch(r"1([mnup])W", library.get("leakage_power_unit", ""))
    if not capacitance or capacitance[1].lower() not in ("pf", "ff") or not voltage or not leakage_unit:
        raise MeasureError(f"{path} lacks a capacitive load, voltage or leakage unit that the script knows")
    # internal energy is capacitance times voltage squared
    joules = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
    joules *= (1e-3 if voltage.group(1) else 1.0) ** 2
    watts = {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12}[leakage_unit.group(1)]

    cells = [group for group in groups if group[0] == "cell" and group[1] == [cell_name]]
    if not cells:
        raise MeasureError(f"{path} has no cell {cell_name}")
    _, _, cell, members = cells[0]
    if "cell_leakage_power" not in cell or any(member[0] == "leakage_power" for member in members):
        raise MeasureError(f"{cell_name} in {path} has no single cell_leakage_power")
    arcs = collections.defaultdict(list)
    for kind, arguments, _, children in members:
        if kind == "pin":
            holders = [(arguments[0], children)]
        elif kind == "bus":
            holders = [(arguments[0], children)] + [(arguments[0], grand) for name, _, _, grand in children
                                                    if name == "pin"]
        else:
            continue
        for pin, groups_of in holders:
            found = [group for group in groups_of if group[0] == "internal_power"]
            if found and pin in arcs:
                raise MeasureError(f"{pin} has energies for single bits; only whole-bus energies are priced")
            for group in found:
                arcs[pin].append({"when": group[2].get("when"), "rise": scalar(group, "rise_power"),
                                  "fall": scalar(group, "fall_power"), "related": group[2].get("related_pin")})
    for pin in CLOCK_PINS:
        if not arcs.get(pin):
            raise MeasureError(f"{cell_name} in {path} has no internal power on {pin}")
    return {"corner": corner, "joules": joules, "leakage_w": float(cell["cell_leakage_power"]) * watts,
            "arcs": arcs}


def energy_of(arcs, pin, edge, names, state):
    """Energy in Liberty units of one edge at pin, in the state given for the names."""
    candidates = arcs.get(pin)
    if candidates is None:
        raise MeasureError(f"the Liberty has no internal power on {pin}")
    matching = []
    default = []
    for arc in candidates:
        if arc["related"]:
            raise MeasureError(f"{pin} has an energy related to {arc['related']}, which the count does not price")
        if arc["when"] is None:
            default.append(arc)
        elif condition(arc["when"], names)(state):
            matching.append(arc)
    chosen = matching or default
    if len(chosen) != 1:
        raise MeasureError(f"{len(chosen)} arcs of {pin} hold with {dict(zip(names, state))}")
    return chosen[0][edge]


def macro_path(path):
    """The macro's instance under the design, as the SAIF names its scopes."""
    path = path.replace("\\", "").replace(" ", "")
    if not PORT_SUFFIX.search(path) or ".dut." not in path:
        raise MeasureError(f"unexpected counter path {path}")
    return PORT_SUFFIX.sub("", path).split(".dut.", 1)[1]


def read_counts(path):
    """Counts of the power window from the gate-level run's log, and the window it printed."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    counts = collections.defaultdict(dict)
    window = None
    for line in lines:
        if line.startswith("POWER WINDOW"):
            words = line.split()
            window = (float(words[2]), float(words[3]))
        if not line.startswith("SRAM COUNT"):
            continue
        match = COUNT_LINE.match(line)
        if not match:
            raise MeasureError(f"{path}: unreadable count line '{line}'")
        macro = macro_path(match.group(1))
        key = (match.group(2), match.group(3))
        if key in counts[macro]:
            raise MeasureError(f"{path}: {macro} counts {' '.join(key)} twice")
        counts[macro][key] = (match.group(4, 5, 6), [int(word) for word in match.group(7).split()])
    if not counts:
        raise MeasureError(f"{path} has no memory access count")
    if window is None:
        raise MeasureError(f"{path} has no POWER WINDOW line")
    expected = None
    for macro, pins in counts.items():
        if expected is None:
            expected = set(pins)
        if set(pins) != expected or not all((pin, "rise") in pins for pin in CLOCK_PINS):
            raise MeasureError(f"{path}: {macro} lacks some pins' counts")
    return counts, window


def read_clock_toggles(path):
    """Toggle count of each clock pin name in every scope of a SAIF file, the scopes joined by dots."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    path_names = []
    openers = []
    found = collections.defaultdict(dict)
    for line in lines:
        words = line.split()
        if words[:1] == ["(INSTANCE"] and len(words) > 1:
            path_names.append(words[1].replace("\\", ""))
            openers.append(True)
        elif line.count("(") > line.count(")"):
            openers.append(False)
        elif line.strip() == ")" and openers:
            if openers.pop():
                path_names.pop()
        else:
            net = re.match(r"^\s*\((\w+) \(T0 \d+\).*\(TC (\d+)\)\)$", line)
            if net and net.group(1) in CLOCK_PINS:
                found[".".join(path_names)][net.group(1)] = int(net.group(2))
    if openers or not found:
        raise MeasureError(f"{path} is cut short or traces no memory clock pin")
    return found


def memory_power(log_path, window_path, saif_path, liberty):
    """Milliwatts of all macros in one workload, with the access counts behind them."""
    try:
        with open(window_path) as handle:
            window = dict(line.split() for line in handle if line.strip())
        start = float(window["power_from_ns"])
        end = float(window["power_to_ns"])
    except OSError as error:
        raise MeasureError(f"cannot read {window_path}: {error.strerror}")
    except (KeyError, ValueError):
        raise MeasureError(f"{window_path} does not give power_from_ns and power_to_ns")
    counts, printed = read_counts(log_path)
    if abs(printed[0] - start) > 1 or abs(printed[1] - end) > 1:
        raise MeasureError(f"{log_path} ran the window {printed[0]:.0f} to {printed[1]:.0f} ns, "
                           f"not {start:.0f} to {end:.0f} ns")

    # the count and the trace must see the same clock edges
    traced = {scope.partition(".dut.")[2]: pins for scope, pins in read_clock_toggles(saif_path).items()}
    macros = {scope for scope, pins in traced.items() if scope and set(pins) == set(CLOCK_PINS)}
    macros = {scope for scope in macros if not any(scope.startswith(other + ".") for other in macros)}
    if macros != set(counts):
        raise MeasureError(f"{saif_path} traces {len(macros)} macros and {log_path} counts {len(counts)}, "
                           f"or under other names")
    for macro in sorted(macros):
        for pin in CLOCK_PINS:
            edges = sum(counts[macro][(pin, "rise")][1]) + sum(counts[macro][(pin, "fall")][1])
            if abs(edges - traced[macro][pin]) > 1:
                raise MeasureError(f"{macro} {pin}: {edges} edges counted, {traced[macro][pin]} toggles traced")

    seconds = (end - start) * 1e-9
    result = {"macros": {}, "access_mw": 0.0, "pins_mw": 0.0, "leakage_mw": 0.0}
    for macro in sorted(counts):
        accesses = {}
        access_joules = 0.0
        pin_joules = 0.0
        for (pin, edge), (names, values) in counts[macro].items():
            for index, count in enumerate(values):
                if not count:
                    continue
                state = tuple(bool(index >> bit & 1) for bit in (2, 1, 0))
                joules = count * energy_of(liberty["arcs"], pin, edge, names, state) * liberty["joules"]
                if pin in CLOCK_PINS:
                    access_joules += joules
                else:
                    pin_joules += joules
            if pin in CLOCK_PINS and edge == "rise":
                for kind, state in ACCESS_STATES.items():
                    index = state[0] * 4 + state[1] * 2 + state[2]
                    accesses[(pin[0], kind)] = accesses.get((pin[0], kind), 0) + values[index]
        entry = {"accesses": accesses, "access_mw": 1e3 * access_joules / seconds,
                 "pins_mw": 1e3 * pin_joules / seconds, "leakage_mw": 1e3 * liberty["leakage_w"]}
        result["macros"][macro] = entry
        for part in ("access_mw", "pins_mw", "leakage_mw"):
            result[part] += entry[part]
    result["total_mw"] = result["access_mw"] + result["pins_mw"] + result["leakage_mw"]
    result["window_ns"] = end - start
    return result


def workload_memory_power(folder, liberty):
    return memory_power(os.path.join(folder, "gate.log"), os.path.join(folder, "window.txt"),
                        os.path.join(folder, "window.saif"), liberty)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the macro's Liberty at the power corner")
    parser.add_argument("--cell", required=True)
    parser.add_argument("folder", help="a workload's folder with gate.log, window.txt and window.saif")
    arguments = parser.parse_args()
    try:
        liberty = read_liberty(arguments.liberty, arguments.cell)
        power = workload_memory_power(arguments.folder, liberty)
    except MeasureError as error:
        print(f"sram_power: cannot measure: {error}")
        print("sram_power: FAIL")
        return 2
    print(f"sram_power: {liberty['corner']}, window {power['window_ns']:.0f} ns")
    print(f"sram_power: {'macro':64s} {'A reads':>8s} {'A writes':>8s} {'B reads':>8s} {'B writes':>8s} {'mW':>7s}")
    for macro, entry in power["macros"].items():
        accesses = entry["accesses"]
        both = {port: accesses.get((port, "read and write"), 0) for port in "AB"}
        print(f"sram_power: {macro:64s} {accesses[('A', 'read')] + both['A']:8d} "
              f"{accesses[('A', 'write')] + both['A']:8d} {accesses[('B', 'read')] + both['B']:8d} "
              f"{accesses[('B', 'write')] + both['B']:8d} "
              f"{entry['access_mw'] + entry['pins_mw'] + entry['leakage_mw']:7.3f}")
    print(f"sram_power: accesses {power['access_mw']:.3f} mW, other pins {power['pins_mw']:.3f} mW, "
          f"leakage {power['leakage_mw']:.3f} mW, total {power['total_mw']:.3f} mW")
    print("sram_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
