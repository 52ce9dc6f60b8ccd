from . import packets
from .hexfiles import (
    CONFIG_BYTE,
    CONFIG_BYTE_TIMED,
    CONFIG_OUT_READY,
    END,
    FREEZE,
    SAMPLE,
    SYMBOL,
    TDR_CHECK,
    TDR_UPDATE,
)
from .numbers import to_signed
from .port import ACTIVATING, DOWN, LOAD, TAPS, TRACKING, PortCore, Settings

PORTS = 8

# the model executes a request this many cycles after its last byte
EXECUTE_DELAY = 4

# a sticky status bit read this soon after it may have been set is not checked
STATUS_SETTLE_CYCLES = 400

# bist run window after the tdr update: requests inside the sure part are
# refused, requests in the unsure parts are a fault of the case
BIST_SURE_START = 1000
BIST_SURE_END = 4500
BIST_ALLOWANCE = 8000

TDR_PASSED = (0b010 << 21) | (1 << 2) | (1 << 1)

REGISTER_RANGES = {
    packets.BULK_DELAY: (3, 127),
    packets.STEP: (0, 7),
    packets.BLOCK_LENGTH: (1, 127),
    packets.ACTIVATION_LENGTH: (6, 15),
    packets.STATUS: (0, 3),
    packets.STATE: (0, 2),
}


class CaseError(Exception):
    pass


class Residual:
    __slots__ = ("cycle", "port", "value", "either", "sample", "estimate", "n")

    def __init__(self, cycle, port, value, either, sample, estimate, n):
        self.cycle = cycle
        self.port = port
        self.value = value
        self.either = either
        self.sample = sample
        self.estimate = estimate
        self.n = n


class Block:
    """The block at its ports, driven by a list of stimulus records."""

    def __init__(self, late_ports=(), overrun_ports=None):
        self.settings = [Settings() for _ in range(PORTS)]
        self.ports = [PortCore(port, self.settings[port]) for port in range(PORTS)]
        self.status = [0] * PORTS
        self.status_unsure = [[0, 0] for _ in range(PORTS)]
        self.framer = packets.Framer()
        self.pending = []
        self.residuals = []
        self.responses = []
        self.events = []
        self.late_ports = set(late_ports)
        self.overrun_ports = dict(overrun_ports or {})
        self.bist_start = None
        self.bist_algorithm = 0
        self.tdr_checks = []
        self.cancels = []
        self.end_cycle = None
        self.log = []
        for port, sure in self.overrun_ports.items():
            self.status[port] |= 1
            self.status_unsure[port][0] = sure
            self.events.append((packets.EVENT_OVERRUN, port))

    # running

    def run(self, records):
        order = {
            FREEZE: 0, SYMBOL: 1, SAMPLE: 2, CONFIG_BYTE: 3, CONFIG_BYTE_TIMED: 3, CONFIG_OUT_READY: 3,
            TDR_UPDATE: 4, TDR_CHECK: 4, END: 5,
        }
        records = sorted(records, key=lambda record: (record.cycle, order[record.kind], record.port))
        for record in records:
            self.execute_pending(record.cycle)
            if record.kind == SYMBOL:
                self.ports[record.port].take_symbol(record.value)
            elif record.kind == SAMPLE:
                self.take_sample(record)
            elif record.kind in (CONFIG_BYTE, CONFIG_BYTE_TIMED):
                request = self.framer.push(record.value)
                if request is not None:
                    self.pending.append((record.cycle + EXECUTE_DELAY, request))
            elif record.kind == TDR_UPDATE:
                self.tdr_update(record)
            elif record.kind == TDR_CHECK:
                self.tdr_check(record)
            elif record.kind == END:
                self.end_cycle = record.cycle
        self.execute_pending(None)
        return self

    def execute_pending(self, cycle):
        while self.pending and (cycle is None or self.pending[0][0] <= cycle):
            when, request = self.pending.pop(0)
            self.execute(when, *request)

    def take_sample(self, record):
        port = self.ports[record.port]
        sample = to_signed(record.value, 14)
        residual, estimate, n = port.take_sample(sample, record.freeze, record.cycle)
        either = record.port in self.late_ports and n is not None and residual != sample
        if either and not record.freeze and port.state == TRACKING:
            raise CaseError(f"port {record.port}: a late port must be frozen while it tracks")
        self.residuals.append(Residual(record.cycle, record.port, residual, either, sample, estimate, n))
        if n is not None and port.pass_log[-1].kind == LOAD:
            self.status[record.port] |= 2
            self.status_unsure[record.port][1] = record.cycle + STATUS_SETTLE_CYCLES
            self.events.append((packets.EVENT_ACTIVATION_DONE, record.port))
            self.log.append(f"cycle {record.cycle}: port {record.port} loaded at n = {n}")

    # bist

    def bist_state(self, cycle):
        if self.bist_start is None:
            return "idle"
        offset = cycle - self.bist_start
        if offset < 0 or offset >= BIST_ALLOWANCE:
            return "idle"
        if BIST_SURE_START <= offset < BIST_SURE_END:
            return "running"
        return "unsure"

    def tdr_update(self, record):
        if not record.value & 1:
            return
        if any(port.state != DOWN for port in self.ports) or not self.framer.idle() or self.pending:
            raise CaseError(f"cycle {record.cycle}: bist start would be refused")
        self.bist_start = record.cycle
        self.bist_algorithm = (record.value >> 5) & 3
        for port in self.ports:
            port.forget_words()
            port.symbols = []

    def tdr_check(self, record):
        if self.bist_start is None or record.cycle < self.bist_start + BIST_ALLOWANCE:
            raise CaseError(f"cycle {record.cycle}: status check before the bist run surely ended")
        expected = TDR_PASSED | (self.bist_algorithm << 5)
        if record.value != (0xFFFFFF << 24) | expected:
            raise CaseError(f"cycle {record.cycle}: tdr check record holds {record.value:06x}, not {expected:06x}")
        self.tdr_checks.append((record.cycle, expected))

    # configuration

    def respond(self, expected):
        self.responses.extend(expected)

    def execute(self, cycle, opcode, port_index, payload):
        bist = self.bist_state(cycle)
        port = self.ports[port_index]
        self.log.append(f"cycle {cycle}: opcode {opcode} port {port_index} payload {payload}")
        if opcode not in packets.PAYLOAD_LENGTH:
            self.respond(packets.error(port_index, packets.ERROR_OPCODE))
            return
        if opcode == packets.REGISTER_READ:
            self.register_read(cycle, port_index, payload[0])
        elif opcode == packets.REGISTER_WRITE:
            self.register_write(cycle, port_index, payload[0], packets.join_groups(payload[1:]), bist)
        elif opcode == packets.COEFFICIENT_READ:
            tap = packets.join_groups(payload)
            if tap >= TAPS:
                self.respond(packets.error(port_index, packets.ERROR_RANGE))
                return
            self.require_sure(bist, cycle)
            if bist == "running":
                self.respond(packets.error(port_index, packets.ERROR_BIST))
                return
            if port.may_be_stopping(cycle):
                raise CaseError(f"cycle {cycle}: coefficient read of port {port_index} while it may be stopping")
            word, care = port.read_word(tap)
            if port.state == TRACKING:
                care &= ~0xFFF
            elif port.state == ACTIVATING and port.command == "activate":
                care = 0
            self.respond(packets.coefficient_data(port_index, word, care))
        elif opcode == packets.COEFFICIENT_WRITE:
            tap = packets.join_groups(payload[:2])
            word = packets.join_groups(payload[2:]) & 0xFFFFFFFF
            if tap >= TAPS:
                self.respond(packets.error(port_index, packets.ERROR_RANGE))
                return
            if port.state != DOWN:
                self.respond(packets.error(port_index, packets.ERROR_NOT_DOWN))
                return
            self.require_sure(bist, cycle)
            if bist == "running":
                self.respond(packets.error(port_index, packets.ERROR_BIST))
                return
            if port.may_be_stopping(cycle):
                raise CaseError(f"cycle {cycle}: coefficient write to port {port_index} while it may be stopping")
            port.write_word(tap, word)
            self.respond(packets.acknowledge(port_index))

    def require_sure(self, bist, cycle):
        if bist == "unsure":
            raise CaseError(f"cycle {cycle}: request near the start or end of the bist run")

    def register_read(self, cycle, port_index, address):
        if address not in REGISTER_RANGES:
            self.respond(packets.error(port_index, packets.ERROR_RANGE))
            return
        port = self.ports[port_index]
        settings = self.settings[port_index]
        care = 0x1FFFFF
        if address == packets.STATE:
            value = port.state
            if port.may_be_stopping(cycle):
                # stopping or down, depending on the pass in flight
                value = 0
                care &= ~0x3
            if port.state == ACTIVATING and port.command == "resume" and port.count > settings.bulk_delay + 230:
                raise CaseError(f"cycle {cycle}: state read of port {port_index} near its first track pass")
        elif address == packets.BULK_DELAY:
            value = settings.bulk_delay
        elif address == packets.STEP:
            value = settings.step
        elif address == packets.BLOCK_LENGTH:
            value = settings.block_length
        elif address == packets.ACTIVATION_LENGTH:
            value = settings.activation_length
        else:
            value = self.status[port_index]
            for bit in range(2):
                if cycle < self.status_unsure[port_index][bit]:
                    care &= ~(1 << bit)
        self.respond(packets.register_data(port_index, value, care))

    def register_write(self, cycle, port_index, address, value, bist):
        port = self.ports[port_index]
        settings = self.settings[port_index]
        if address not in REGISTER_RANGES:
            self.respond(packets.error(port_index, packets.ERROR_RANGE))
            return
        low, high = REGISTER_RANGES[address]
        if not low <= value <= high:
            self.respond(packets.error(port_index, packets.ERROR_RANGE))
            return
        if address == packets.STATE:
            self.state_command(cycle, port_index, value, bist)
            return
        if address in (packets.BULK_DELAY, packets.BLOCK_LENGTH, packets.ACTIVATION_LENGTH):
            if port.may_be_stopping(cycle):
                raise CaseError(f"cycle {cycle}: parameter write to port {port_index} while it may be stopping")
            if port.state != DOWN:
                self.respond(packets.error(port_index, packets.ERROR_NOT_DOWN))
                return
            if address == packets.BULK_DELAY:
                settings.bulk_delay = value
            elif address == packets.BLOCK_LENGTH:
                settings.block_length = value
            else:
                settings.activation_length = value
        elif address == packets.STEP:
            settings.step = value
        else:
            for bit in range(2):
                if value >> bit & 1:
                    if cycle < self.status_unsure[port_index][bit]:
                        raise CaseError(f"cycle {cycle}: status clear of port {port_index} while the bit may still be set")
                    self.status[port_index] &= ~(1 << bit)
        self.respond(packets.acknowledge(port_index))

    def state_command(self, cycle, port_index, value, bist):
        port = self.ports[port_index]
        self.require_sure(bist, cycle)
        if bist == "running":
            self.respond(packets.error(port_index, packets.ERROR_BIST))
            return
        if value == 0:
            if port.state != DOWN:
                self.cancels.append((cycle, port_index))
            port.stop(cycle)
            self.respond(packets.acknowledge(port_index))
            return
        if port.may_be_stopping(cycle):
            raise CaseError(f"cycle {cycle}: state command to port {port_index} while it may be stopping")
        if port.state != DOWN:
            self.respond(packets.error(port_index, packets.ERROR_NOT_DOWN))
            return
        port.start("activate" if value == 1 else "resume")
        if value == 2 and not port.words_known():
            raise CaseError(f"cycle {cycle}: resume of port {port_index} with words that are not known")
        self.respond(packets.acknowledge(port_index))
