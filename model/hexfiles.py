from pathlib import Path

SYMBOL = 0x01
SAMPLE = 0x02
FREEZE = 0x03
CONFIG_BYTE = 0x04
CONFIG_OUT_READY = 0x05
END = 0x06
CONFIG_BYTE_TIMED = 0x07
TDR_UPDATE = 0x08
TDR_CHECK = 0x09

EITHER = 0x01

# every file closes with a line of all F digits
STIMULUS_DIGITS = 24
RESIDUAL_DIGITS = 8
RESPONSE_DIGITS = 4
EVENT_DIGITS = 4


class Record:
    __slots__ = ("cycle", "kind", "port", "value", "freeze")

    def __init__(self, cycle, kind, port=0, value=0, freeze=False):
        self.cycle = cycle
        self.kind = kind
        self.port = port
        self.value = value
        self.freeze = freeze

    def line(self):
        return f"{self.cycle:08x}{self.kind:02x}{self.port:02x}{self.value & 0xFFFFFFFFFFFF:012x}"


def stimulus_lines(records):
    """Records in cycle order, with eq_freeze records wherever the bit of a
    sampled port has to change; the bits of other ports are left alone."""
    lines = []
    freeze = 0
    for record in sorted(records, key=lambda record: record.cycle):
        if record.kind == SAMPLE:
            bit = 1 << record.port
            wanted = freeze | bit if record.freeze else freeze & ~bit
            if wanted != freeze:
                freeze = wanted
                lines.append(Record(record.cycle, FREEZE, 0, freeze).line())
        lines.append(record.line())
    return lines + ["F" * STIMULUS_DIGITS]


def residual_line(port, value, either):
    flags = EITHER if either else 0
    return f"{port:02x}{flags:02x}{value & 0xFFFF:04x}"


def response_line(value, mask):
    return f"{mask:02x}{value & mask:02x}"


def event_line(code, port):
    return f"{port:02x}{code:02x}"


def write_lines(path, lines, digits=None):
    if digits is not None:
        lines = list(lines) + ["F" * digits]
    Path(path).write_text("".join(line + "\n" for line in lines))


def parse_stimulus(lines):
    records = []
    for line in lines:
        if set(line) == {"F"}:
            break
        word = int(line, 16)
        records.append(Record(word >> 64, (word >> 56) & 0xFF, (word >> 48) & 0xFF, word & 0xFFFFFFFFFFFF))
    return records
