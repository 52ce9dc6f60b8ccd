"""A flat gate-level Verilog netlist as the synthesis and the router write it."""

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}.,:=;])")


class NetlistError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read the {what} {path}: {error.strerror}")


def read_lef_pins(paths):
    """Direction of every pin of every LEF macro, and the macro's size and class."""
    pins = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
                pins[macro] = {}
                sizes[macro] = [0.0, 0.0, None]
            elif macro and words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                pins[macro][pin] = words[1].rstrip(";").lower()
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro][0:2] = [float(words[1]), float(words[3])]
            elif macro and words[:1] == ["CLASS"] and sizes[macro][2] is None:
                sizes[macro][2] = words[1].rstrip(";")
            elif macro and pin and words == ["END", pin]:
                pin = None
            elif macro and words == ["END", macro]:
                macro = None
    if not pins:
        raise NetlistError("no cells in the LEF files")
    return pins, {name: tuple(size) for name, size in sizes.items()}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", int(number)
        else:
            yield "symbol", symbol


class Netlist:
    def __init__(self, path):
        text = read_text(path, "netlist")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S)
        if not modules:
            raise NetlistError(f"{path} holds no module")
        if len(modules) > 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, not one flat design")
        self.top = modules[0][0].lstrip("\\")
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        header, _, body = modules[0][1].partition(";")
        for statement in body.split(";"):
            self.statement(statement)
        if not self.instances:
            raise NetlistError(f"{path} holds no instance")

    def statement(self, statement):
        items = list(tokens(statement))
        if not items:
            return
        kind, word = items[0]
        if kind != "name":
            return
        if word in ("input", "output", "inout", "wire"):
            rest = items[1:]
            bounds = None
            if rest and rest[0] == ("symbol", "["):
                bounds = (rest[1][1], rest[3][1])
                rest = rest[5:]
            for kind, name in rest:
                if kind == "name":
                    if bounds:
                        self.ranges[name] = bounds
                    if word != "wire":
                        self.ports[name] = word
            return
        if word == "assign":
            equal = items.index(("symbol", "="))
            left = self.bits(items[1:equal])
            right = self.bits(items[equal + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        if len(items) < 3 or items[1][0] != "name" or items[2] != ("symbol", "("):
            return
        master, name = word, items[1][1]
        pins = {}
        position = 3
        while position < len(items):
            if items[position] == ("symbol", ".") and items[position + 1][0] == "name":
                pin = items[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while end < len(items):
                    if items[end] == ("symbol", "("):
                        depth += 1
                    elif items[end] == ("symbol", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(items[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def bits(self, items):
        """Net names of an expression, most significant bit first; constants as themselves."""
        result = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if kind == "name":
                if position + 1 < len(items) and items[position + 1] == ("symbol", "["):
                    high = items[position + 2][1]
                    if items[position + 3] == ("symbol", ":"):
                        low = items[position + 4][1]
                        step = -1 if high > low else 1
                        result += [f"{value}[{index}]" for index in range(high, low + step, step)]
                        position += 6
                    else:
                        result.append(f"{value}[{high}]")
                        position += 4
                    continue
                if value in self.ranges:
                    high, low = self.ranges[value]
                    step = -1 if high > low else 1
                    result += [f"{value}[{index}]" for index in range(high, low + step, step)]
                else:
                    result.append(value)
            elif kind == "constant":
                size, _, digits = value.partition("'")
                digits = digits.lstrip("sS")
                base = digits[0].lower()
                width = int(size) if size else 1
                number = digits[1:].replace("_", "")
                if base == "b" and set(number) <= set("01"):
                    result += [f"1'b{bit}" for bit in number.zfill(width)[-width:]]
                elif base in "hd" and number.isalnum() and not set(number.lower()) & set("xz?"):
                    value_bits = bin(int(number, 16 if base == "h" else 10))[2:].zfill(width)[-width:]
                    result += [f"1'b{bit}" for bit in value_bits]
                else:
                    result += ["1'bx"] * width
            position += 1
        return result

    def canonical(self, net):
        seen = 0
        while net in self.aliases and seen < 1000:
            net = self.aliases[net]
            seen += 1
        return net

    def connections(self, directions):
        """Driver and loads of every net: (instance, pin), with ports as ('', name)."""
        drivers = {}
        loads = {}
        for port, direction in self.ports.items():
            for bit in self.bits([("name", port)]):
                net = self.canonical(bit)
                if direction == "input":
                    drivers[net] = ("", bit)
                else:
                    loads.setdefault(net, []).append(("", bit))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise NetlistError(f"no LEF pins for {master} of {name}")
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    net = self.canonical(net)
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
                    direction = directions[master].get(key[1], directions[master].get(pin))
                    if direction is None:
                        raise NetlistError(f"{master} has no pin {key[1]} ({name})")
                    if direction == "output":
                        drivers[net] = key
                    else:
                        loads.setdefault(net, []).append(key)
        return drivers, loads
