import hashlib

import numpy as np

from . import channel, packets
from .block import EXECUTE_DELAY, Block, CaseError
from .hexfiles import (
    CONFIG_BYTE,
    CONFIG_BYTE_TIMED,
    CONFIG_OUT_READY,
    END,
    SAMPLE,
    SYMBOL,
    TDR_CHECK,
    TDR_UPDATE,
    Record,
)
from .port import TAPS

MIN_PERIOD = 172

# cycles that the handler is given after a packet's last byte
REGISTER_COST = 12
COEFFICIENT_COST = 34
COMMAND_COST = 16

# a state command's last byte may be taken up to 8 cycles late and act up to
# 8 cycles after that, so its port's traffic keeps out of the whole window
COMMAND_CLEARANCE = 24
COMMAND_WINDOW = 16


def seed_of(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")


class PortPlan:
    def __init__(self, port, levels, bulk_delay, rng):
        self.port = port
        self.levels = levels
        self.bulk_delay = bulk_delay
        self.response = channel.echo_response(rng, levels)
        self.sample_cycles = []
        self.symbol_cycles = []
        self.commands = []
        self.freeze_counted = []
        self.freeze_always = False
        self.far_end_from_start = True


class Command:
    def __init__(self, cycle, code):
        self.cycle = cycle
        self.code = code
        self.first_symbol = None


class RunBuilder:
    """Collects traffic, configuration and tdr actions of one run, then builds
    the samples from the channel and the expected outputs from the model."""

    def __init__(self, name, levels, bulk_delays):
        self.name = name
        self.rng = np.random.default_rng(seed_of("harlane-ec " + name))
        self.ports = [
            PortPlan(port, levels[port], bulk_delays[port], np.random.default_rng(seed_of(f"harlane-ec {name} port {port} echo")))
            for port in range(8)
        ]
        self.records = []
        self.cursor = 100
        self.sample_busy = set()
        self.symbol_busy = set()
        self.late_ports = set()
        self.coefficient_reads = []
        self.command_cycles = {}
        self.notes = []

    # traffic

    def add_sample(self, port, cycle, lead):
        plan = self.ports[port]
        symbol = cycle - lead
        if cycle in self.sample_busy or symbol in self.symbol_busy:
            raise CaseError(f"{self.name}: port {port} collides at cycle {cycle}")
        if plan.sample_cycles and not (plan.sample_cycles[-1] < symbol <= cycle):
            raise CaseError(f"{self.name}: port {port} symbol order at cycle {cycle}")
        self.sample_busy.add(cycle)
        self.symbol_busy.add(symbol)
        plan.sample_cycles.append(cycle)
        plan.symbol_cycles.append(symbol)

    def periodic(self, port, start, period, end, lead=0):
        cycle = start
        while cycle < end:
            self.add_sample(port, cycle, lead)
            cycle += period

    def spread(self, port, start, period, end, lead=0):
        """Like periodic, but moves a sample up to eight cycles later where the
        cycle is taken; the period must leave room for that."""
        cycle = start
        while cycle < end:
            for shift in range(9):
                if cycle + shift not in self.sample_busy and cycle + shift - lead not in self.symbol_busy:
                    break
            else:
                raise CaseError(f"{self.name}: no free cycle for port {port} near {cycle}")
            self.add_sample(port, cycle + shift, lead)
            cycle += period

    def pause(self, port, start, length):
        """Removes the port's traffic in [start, start + length)."""
        plan = self.ports[port]
        keep = [index for index, cycle in enumerate(plan.sample_cycles) if not start <= cycle < start + length]
        plan.sample_cycles = [plan.sample_cycles[index] for index in keep]
        plan.symbol_cycles = [plan.symbol_cycles[index] for index in keep]

    # configuration

    def packet(self, data, cost, at=None):
        """An untimed packet; its bytes are offered from the planned cycle on."""
        if at is not None:
            self.cursor = max(self.cursor, at)
        start = self.cursor
        for byte in data:
            self.records.append(Record(start, CONFIG_BYTE, 0, byte))
        self.cursor = start + len(data) + cost
        return start + len(data) - 1

    def timed_packet(self, data, cost, at=None, clear_port=None, clearance=COMMAND_CLEARANCE):
        """A packet whose last byte is taken at a fixed cycle."""
        last = max(self.cursor + len(data) - 1, at if at is not None else 0)
        if clear_port is not None:
            last = self.clear_cycle(clear_port, last, clearance)
        first = last - len(data) + 1
        for byte in data[:-1]:
            self.records.append(Record(first, CONFIG_BYTE, 0, byte))
        self.records.append(Record(last, CONFIG_BYTE_TIMED, 0, data[-1]))
        self.cursor = last + 1 + cost
        return last

    def clear_cycle(self, port, cycle, clearance):
        plan = self.ports[port]
        traffic = sorted(plan.sample_cycles + plan.symbol_cycles)
        while True:
            near = [t for t in traffic if cycle - clearance <= t <= cycle + COMMAND_WINDOW + clearance]
            if not near:
                return cycle
            cycle = max(near) + clearance + 1

    def register_write(self, port, address, value):
        return self.packet(packets.register_write(port, address, value), REGISTER_COST)

    def register_read(self, port, address, timed=False, at=None):
        if timed:
            return self.timed_packet(packets.register_read(port, address), REGISTER_COST, at=at)
        return self.packet(packets.register_read(port, address), REGISTER_COST, at=at)

    def command(self, port, code, at=None, clearance=COMMAND_CLEARANCE):
        data = packets.register_write(port, packets.STATE, code)
        last = self.timed_packet(data, COMMAND_COST, at=at, clear_port=port, clearance=clearance)
        self.command_cycles.setdefault(port, []).append(last)
        if code in (1, 2):
            self.ports[port].commands.append(Command(last + EXECUTE_DELAY, code))
        return last

    def load_coefficients(self, port, words):
        for tap, word in enumerate(words):
            self.packet(packets.coefficient_write(port, tap, int(word)), COEFFICIENT_COST)

    def coefficient_read(self, port, tap, at=None):
        last = self.timed_packet(packets.coefficient_read(port, tap), COEFFICIENT_COST, at=at)
        self.coefficient_reads.append((last, port, tap))
        return last

    def out_ready(self, cycle, level):
        """cfg_out_ready from the cycle on; the model keeps only the order of responses."""
        self.records.append(Record(cycle, CONFIG_OUT_READY, 0, level))

    def tdr_update(self, cycle, value):
        self.records.append(Record(cycle, TDR_UPDATE, 0, value))

    def tdr_check(self, cycle, value, mask=0xFFFFFF):
        self.records.append(Record(cycle, TDR_CHECK, 0, (mask << 24) | value))

    # building

    def first_symbols(self):
        for plan in self.ports:
            for command in plan.commands:
                later = [index for index, cycle in enumerate(plan.symbol_cycles) if cycle >= command.cycle]
                if not later:
                    raise CaseError(f"{self.name}: port {plan.port} has no symbol after its command")
                command.first_symbol = later[0]

    def counted_cycle(self, port, n):
        """Cycle of counted sample n after the port's last command."""
        self.first_symbols()
        plan = self.ports[port]
        return plan.sample_cycles[plan.commands[-1].first_symbol + n]

    def load_index(self, plan, command, activation_length):
        """Counted sample number of the load pass."""
        correlations = 0
        n = plan.bulk_delay + 241
        frozen = set(plan.freeze_counted)
        while correlations < (1 << activation_length):
            if n not in frozen and not plan.freeze_always:
                correlations += 1
            n += 1
        return n

    def build_signals(self, activation_lengths):
        self.clipped = 0
        for plan in self.ports:
            rng = np.random.default_rng(seed_of(f"harlane-ec {self.name} port {plan.port} signals"))
            count = len(plan.sample_cycles)
            codes = channel.data_codes(rng, count, plan.levels)
            far_active = np.ones(count, dtype=bool) if plan.far_end_from_start else np.zeros(count, dtype=bool)
            plan.load_samples = []
            for command in plan.commands:
                if command.code != 1:
                    continue
                start = command.first_symbol
                n_load = self.load_index(plan, command, activation_lengths[plan.port])
                scrambler = channel.Scrambler(seed_of(f"{self.name} scrambler {plan.port} {start}"))
                stop = min(count, start + n_load + 1)
                codes[start:stop] = scrambler.codes(stop - start)
                far_active[:stop] = False
                far_active[stop:] = True
                plan.load_samples.append(start + n_load)
            plan.codes = codes
            plan.echo = channel.echo_signal(plan.response, codes, plan.bulk_delay)
            far_end = channel.far_end_signal(rng, count, plan.levels, far_active)
            plan.samples, clipped = channel.received_samples(plan.echo, far_end, rng)
            self.clipped += clipped

    def freeze_of(self, plan, index):
        if plan.freeze_always:
            return True
        started = [command.first_symbol for command in plan.commands if command.first_symbol <= index]
        if not started:
            return False
        n = index - max(started)
        return n in plan.freeze_counted

    def stimulus(self, end):
        records = list(self.records)
        for plan in self.ports:
            for index, (sample_cycle, symbol_cycle) in enumerate(zip(plan.sample_cycles, plan.symbol_cycles)):
                records.append(Record(symbol_cycle, SYMBOL, plan.port, int(plan.codes[index]) & 0x1F))
                records.append(
                    Record(sample_cycle, SAMPLE, plan.port, int(plan.samples[index]) & 0x3FFF, self.freeze_of(plan, index))
                )
        records.append(Record(end, END))
        records.sort(key=lambda record: record.cycle)
        return records

    def build(self, end, activation_lengths=None, overrun_ports=None):
        activation_lengths = activation_lengths or [10] * 8
        self.end = end
        for plan in self.ports:
            keep = [index for index, cycle in enumerate(plan.sample_cycles) if cycle < end - 200]
            plan.sample_cycles = [plan.sample_cycles[index] for index in keep]
            plan.symbol_cycles = [plan.symbol_cycles[index] for index in keep]
        if self.cursor > end - 200:
            raise CaseError(f"{self.name}: configuration runs past the end ({self.cursor} > {end - 200})")
        self.first_symbols()
        self.build_signals(activation_lengths)
        records = self.stimulus(end)
        self.block = Block(late_ports=self.late_ports, overrun_ports=overrun_ports).run(records)
        self.records_out = records
        return self.block
