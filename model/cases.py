import argparse
import sys
from pathlib import Path

import numpy as np

from . import channel, packets, schedule
from .block import STATUS_SETTLE_CYCLES, TDR_PASSED, CaseError
from .hexfiles import (
    EVENT_DIGITS,
    RESIDUAL_DIGITS,
    RESPONSE_DIGITS,
    event_line,
    residual_line,
    response_line,
    stimulus_lines,
    write_lines,
)
from .hexfiles import SAMPLE, SYMBOL
from .port import TAPS, TRACK
from .stimulus import RunBuilder, seed_of

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

PERIOD = 172

# coefficient words at the limits of h, with gradient zero
COEFFICIENT_HIGH = 0x7FFFF << 12
COEFFICIENT_LOW = 0x80000 << 12

# cycles that the handler is given after a coefficient read of a down port
COEFFICIENT_READ_COST = 42

# a coefficient read of an active port keeps this far from its block ends
READ_AFTER_BLOCK_END = 300
READ_BEFORE_BLOCK_END = 200


# helpers

def staggered_traffic(run, ports, start, end, period=PERIOD, lead=40, spacing=21):
    for order, port in enumerate(ports):
        run.periodic(port, start + spacing * order, period, end, lead)


def close_words(plan, misalignment_db=-22.0):
    """Coefficient words near the port's echo response, with gradient zero."""
    rng = np.random.default_rng(seed_of(f"close words {plan.port} {plan.levels} {plan.bulk_delay}"))
    exact = channel.quantize_coefficients(plan.response)
    spread = np.linalg.norm(exact) * 10 ** (misalignment_db / 20) / np.sqrt(TAPS)
    coefficients = np.clip(np.rint(exact + spread * rng.standard_normal(TAPS)), -(1 << 19), (1 << 19) - 1)
    return [(int(value) & 0xFFFFF) << 12 for value in coefficients]


def set_parameters(run, port, bulk_delay=None, step=None, block_length=None, activation_length=None):
    for address, value in (
        (packets.BULK_DELAY, bulk_delay),
        (packets.STEP, step),
        (packets.BLOCK_LENGTH, block_length),
        (packets.ACTIVATION_LENGTH, activation_length),
    ):
        if value is not None:
            run.register_write(port, address, value)


def block_end_cycles(block, port):
    return [entry.cycle for entry in block.ports[port].pass_log if entry.block_end]


def tracking_start(block, port):
    for entry in block.ports[port].pass_log:
        if entry.kind == TRACK:
            return entry.cycle
    return None


def read_cycle(block, port, after):
    """First cycle from `after` on that is clear of the port's block ends."""
    ends = block_end_cycles(block, port)
    cycle = after
    while True:
        blocked = [end for end in ends if end - READ_BEFORE_BLOCK_END < cycle < end + READ_AFTER_BLOCK_END]
        if not blocked:
            return cycle
        cycle = max(blocked) + READ_AFTER_BLOCK_END


def pass_kinds(block):
    kinds = {}
    for port in block.ports:
        for entry in port.pass_log:
            kinds[(port.index, entry.n)] = entry.kind
    return kinds


def check_timing(run, block, late_ports=()):
    timing = schedule.check(block.residuals, pass_kinds(block), block.cancels)
    for (port, n) in timing.late:
        if port not in late_ports:
            raise CaseError(f"{run.name}: port {port} sample {n} can miss its estimate")
    for cycle, port, tap in run.coefficient_reads:
        log = block.ports[port].pass_log
        for entry in log:
            if not entry.block_end:
                continue
            low, high = timing.start_range[(port, entry.n)]
            if not (high + 2 * schedule.SLOT < cycle or low + schedule.SLOT > cycle + 3 * schedule.SLOT):
                raise CaseError(f"{run.name}: read of port {port} at {cycle} meets the block end at {entry.cycle}")
    return timing


def window_end(run, ports, symbols=46):
    """End of a run whose resumed ports track for the given number of periods together."""
    start = max(run.counted_cycle(port, run.ports[port].bulk_delay + 241) for port in ports)
    return start + symbols * PERIOD + 400


def coefficient_erle(run, block, port):
    """Echo reduction of the loaded coefficients for white data symbols."""
    truth = run.ports[port].response * 1024
    error = block.ports[port].loaded_coefficients - truth
    return round(10 * np.log10(np.sum(truth**2) / np.sum(error**2)), 1)


def check_stimulus(run, fast_ports=()):
    """Checks the traffic rules of the interface on the records as written."""
    samples = {}
    symbols = {}
    last_sample = {}
    last_symbol = {}
    for record in sorted(run.records_out, key=lambda record: record.cycle):
        if record.kind == SAMPLE:
            if record.cycle in samples:
                raise CaseError(f"{run.name}: two samples at cycle {record.cycle}")
            samples[record.cycle] = record.port
            previous = last_sample.get(record.port)
            if previous is not None and record.port not in fast_ports and record.cycle - previous < PERIOD:
                raise CaseError(f"{run.name}: port {record.port} samples {record.cycle - previous} cycles apart")
            if last_symbol.get(record.port, -1) <= (previous if previous is not None else -2):
                raise CaseError(f"{run.name}: port {record.port} sample at {record.cycle} without its symbol")
            last_sample[record.port] = record.cycle
        elif record.kind == SYMBOL:
            if record.cycle in symbols:
                raise CaseError(f"{run.name}: two symbols at cycle {record.cycle}")
            symbols[record.cycle] = record.port
            if last_symbol.get(record.port, -1) > last_sample.get(record.port, -1):
                raise CaseError(f"{run.name}: port {record.port} symbol at {record.cycle} before the last one's sample")
            last_symbol[record.port] = record.cycle
    # state commands: no traffic of the port from 12 cycles before the last byte
    # to 12 cycles after the latest effect (taken 8 late, acting 8 after that)
    for plan in run.ports:
        traffic = plan.sample_cycles + plan.symbol_cycles
        for cycle in run.command_cycles.get(plan.port, []):
            near = [t for t in traffic if cycle - 12 <= t <= cycle + 28]
            if near:
                raise CaseError(f"{run.name}: port {plan.port} traffic at {near} near its command at {cycle}")


def check_adapting(run, block, ports, window_start):
    for port in ports:
        ends = [cycle for cycle in block_end_cycles(block, port) if cycle >= window_start]
        if len(ends) < 2:
            raise CaseError(f"{run.name}: port {port} has {len(ends)} block ends in the window")


def erle_after(run, block, port, start, end):
    """Echo reduction over the port's samples in [start, end) that had an estimate pass."""
    plan = run.ports[port]
    echo = []
    estimate = []
    first = tracking_start(block, port)
    samples = [residual for residual in block.residuals if residual.port == port]
    for index, residual in enumerate(samples):
        if max(start, first + 3 * PERIOD) <= residual.cycle < end:
            echo.append(plan.echo[index])
            estimate.append(residual.estimate)
    return round(channel.erle_db(echo, estimate), 1)


# runs

def workload():
    levels = [16, 32, 16, 32, 32, 16, 32, 16]
    delays = [3, 6, 9, 12, 5, 8, 16, 4]
    run = RunBuilder("workload", levels, delays)
    ports = range(8)
    staggered_traffic(run, ports, 300, 250000)
    for port in ports:
        set_parameters(run, port, bulk_delay=delays[port], step=3, block_length=8)
    for port in ports:
        run.load_coefficients(port, close_words(run.ports[port]))
    for port in ports:
        run.command(port, 2)
    end = window_end(run, ports)
    block = run.build(end)
    window = max(tracking_start(block, port) for port in ports)
    cycle = window + 400
    for port in (1, 4, 6, 3):
        cycle = run.coefficient_read(port, [0, 17, 121, 239][port % 4], at=read_cycle(block, port, cycle))
        cycle += 400
    block = run.build(end)
    check_timing(run, block)
    check_adapting(run, block, ports, window)
    run.window = (window, end)
    run.figures = {f"erle port {port} (dB)": erle_after(run, block, port, end - 40 * PERIOD, end) for port in ports}
    return run, block


def idle():
    levels = [32, 16, 32, 16, 32, 16, 32, 16]
    delays = [16] * 8
    run = RunBuilder("idle", levels, delays)
    end = 60000
    periods = [172, 172, 181, 190, 200, 230, 260, 300]
    for port in range(2):
        run.periodic(port, 200 + 50 * port, periods[port], end, lead=30)
    for port in range(2, 8):
        run.spread(port, 233 + 37 * port, periods[port], end, lead=30)
    rng = np.random.default_rng(seed_of("idle register traffic"))
    cycle = 400
    while cycle < end - 1500:
        port = int(rng.integers(0, 8))
        choice = int(rng.integers(0, 10))
        if choice < 4:
            run.register_read(port, int(rng.integers(0, 6)), at=cycle)
        elif choice == 4:
            run.register_write(port, packets.BULK_DELAY, int(rng.integers(3, 128)))
        elif choice == 5:
            run.register_write(port, packets.STEP, int(rng.integers(0, 8)))
        elif choice == 6:
            run.register_write(port, packets.BLOCK_LENGTH, int(rng.integers(1, 128)))
        elif choice == 7:
            run.register_write(port, packets.ACTIVATION_LENGTH, int(rng.integers(6, 16)))
        elif choice == 8:
            run.register_write(port, packets.STATUS, 3)
        else:
            run.register_read(port, int(rng.integers(0, 6)))
        cycle += int(rng.integers(250, 700))
    # errors and framing
    run.register_write(1, packets.BULK_DELAY, 2)
    run.register_write(2, packets.BLOCK_LENGTH, 0)
    run.register_write(3, packets.ACTIVATION_LENGTH, 16)
    run.register_write(4, packets.STEP, 8)
    run.register_write(5, packets.STATE, 3)
    run.register_read(6, 6)
    run.register_write(7, 99, 1)
    run.packet(packets.unknown_request(2, 0), 12)
    run.packet(packets.unknown_request(3, 13, [5, 6]), 12)
    run.packet(packets.register_write(0, packets.STEP, 5)[:3], 4)
    run.packet(packets.register_read(0, packets.STEP), 12)
    run.packet([0x11, 0x22], 4)
    run.packet(packets.register_write(4, packets.STATE, 0), 12)
    for port in range(8):
        for address in range(6):
            run.register_read(port, address)
    block = run.build(end)
    check_timing(run, block)
    return run, block


def two_ports():
    levels = [32, 16, 16, 32, 32, 32, 16, 16]
    delays = [16, 16, 7, 16, 16, 11, 16, 16]
    run = RunBuilder("two_ports", levels, delays)
    staggered_traffic(run, range(8), 260, 250000)
    tracking = (2, 5)
    for port in tracking:
        set_parameters(run, port, bulk_delay=delays[port], step=3, block_length=12)
    for port in tracking:
        run.load_coefficients(port, close_words(run.ports[port]))
    for port in tracking:
        run.command(port, 2)
    end = window_end(run, tracking)
    block = run.build(end)
    window = max(tracking_start(block, port) for port in tracking)
    cycle = run.coefficient_read(2, 33, at=read_cycle(block, 2, window + 300))
    run.coefficient_read(5, 4, at=read_cycle(block, 5, cycle + 500))
    run.register_read(2, packets.STATE)
    run.register_read(5, packets.STATUS)
    block = run.build(end)
    check_timing(run, block)
    check_adapting(run, block, tracking, window)
    run.window = (window, end)
    run.figures = {f"erle port {port} (dB)": erle_after(run, block, port, end - 40 * PERIOD, end) for port in tracking}
    return run, block


def activation():
    levels = [32, 16, 32, 16, 32, 16, 32, 16]
    delays = [10, 5, 3, 16, 16, 16, 16, 16]
    lengths = [7, 6, 7, 10, 10, 10, 10, 10]
    run = RunBuilder("activation", levels, delays)
    end = 100000
    staggered_traffic(run, range(8), 300, end)
    active = (0, 1, 2)
    for port in active:
        set_parameters(run, port, bulk_delay=delays[port], step=2, block_length=16, activation_length=lengths[port])
        run.ports[port].far_end_from_start = False
    # port 0 frozen in correlation and in tracking, port 1 over its load pass
    first_correlate = delays[0] + 241
    run.ports[0].freeze_counted = list(range(first_correlate + 20, first_correlate + 45))
    load_1 = delays[1] + 241 + (1 << lengths[1])
    run.ports[1].freeze_counted = [load_1, load_1 + 1, load_1 + 2]
    load_0 = first_correlate + (1 << lengths[0]) + 25
    run.ports[0].freeze_counted += list(range(load_0 + 60, load_0 + 90))
    for port in active:
        run.command(port, 1)
    block = run.build(end, activation_lengths=lengths)
    loaded = [tracking_start(block, port) for port in active]

    # port 1's activation-done event is held on cfg_out while a register read waits behind it
    load_1 = [entry.cycle for entry in block.ports[1].pass_log if entry.kind == "load"][0]
    run.out_ready(load_1 - 100, 0)
    run.register_read(4, packets.STEP, at=load_1 + STATUS_SETTLE_CYCLES + 100)
    run.out_ready(load_1 + STATUS_SETTLE_CYCLES + 300, 1)
    if load_1 + STATUS_SETTLE_CYCLES + 400 > min(loaded[0], loaded[2]):
        raise CaseError("activation: the held event meets the loads of ports 0 and 2")

    cycle = max(loaded) + 600
    for port in active:
        run.register_read(port, packets.STATE, at=cycle)
        run.register_read(port, packets.STATUS)
    cycle = run.cursor + 200
    for port in active:
        cycle = run.coefficient_read(port, 3 + 40 * port, at=read_cycle(block, port, cycle)) + 300
    block = run.build(end, activation_lengths=lengths)
    check_timing(run, block)
    for port in active:
        if run.ports[port].load_samples[0] - run.ports[port].commands[0].first_symbol != block.ports[port].loaded_at:
            raise CaseError(f"activation: port {port} loaded at an unplanned sample")
    run.figures = {}
    for port in active:
        loaded_cycle = [entry.cycle for entry in block.ports[port].pass_log if entry.kind == "load"][0]
        run.figures[f"erle port {port} after load (dB)"] = coefficient_erle(run, block, port)
        run.figures[f"erle port {port} at end (dB)"] = erle_after(run, block, port, end - 40 * PERIOD, end)
    return run, block


def burst():
    levels = [16, 32, 16, 32, 16, 32, 16, 32]
    delays = [3] * 8
    run = RunBuilder("burst", levels, delays)
    end = 75000
    rng = np.random.default_rng(seed_of("burst order"))
    start = 300
    while start < end - 400:
        for position, port in enumerate(rng.permutation(8)):
            run.add_sample(int(port), start + position, 0)
        start += 179
    for port in range(8):
        set_parameters(run, port, bulk_delay=3, step=4, block_length=16, activation_length=6)
        run.ports[port].far_end_from_start = False
    for port in range(8):
        run.command(port, 1)
    block = run.build(end, activation_lengths=[6] * 8)
    check_timing(run, block)
    window = max(tracking_start(block, port) for port in range(8))
    run.window = (window, end)
    return run, block


def coef_access():
    levels = [32, 16, 32, 16, 32, 16, 32, 16]
    delays = [3, 4, 5, 6, 7, 8, 9, 10]
    run = RunBuilder("coef_access", levels, delays)
    end = 66000
    staggered_traffic(run, range(8), 300, end)
    for port in range(8):
        set_parameters(run, port, bulk_delay=delays[port], step=3, block_length=24, activation_length=6)
        run.ports[port].far_end_from_start = False
    for port in range(8):
        run.command(port, 1)
    block = run.build(end, activation_lengths=[6] * 8)
    full_load = max(tracking_start(block, port) for port in range(8))

    # reads of tracking ports between block ends
    cycle = full_load + 200
    for port, tap in ((0, 0), (1, 11), (2, 12), (3, 100), (4, 239), (5, 57), (6, 200), (7, 1), (0, 13)):
        cycle = run.coefficient_read(port, tap, at=read_cycle(block, port, cycle)) + 60

    # range and state errors
    run.packet(packets.coefficient_read(3, 240), 42)
    run.packet(packets.coefficient_read(6, 0x3FFF), 42)
    run.packet(packets.coefficient_write(3, 17, 0x12345678), 42)
    run.packet(packets.coefficient_write(3, 250, 0x12345678), 42)

    # port 7 goes down in a gap of its traffic, so no pass is in flight
    gap = run.cursor + 300
    gap = min(cycle for cycle in run.ports[7].sample_cycles if cycle >= gap) + 10
    run.pause(7, gap, 800)
    run.command(7, 0, at=gap + 400)
    for tap in (0, 1, 100, 239):
        run.packet(packets.coefficient_read(7, tap), 42)
    words = [0x00000000, 0xFFFFFFFF, 0x80000800, 0x7FFFF7FF, 0x0ABCD123]
    for tap, word in zip((5, 6, 7, 8, 9), words):
        run.packet(packets.coefficient_write(7, tap, word), 42)
    run.packet(packets.coefficient_write(7, 10, 0x7_DEADBEEF), 42)
    for tap in (5, 6, 7, 8, 9, 10, 11):
        run.packet(packets.coefficient_read(7, tap), 42)
    run.register_read(7, packets.STATE)

    # port 5 goes down just after a sample, so it may be stopping for a while
    after = run.cursor + 100
    sample = min(cycle for cycle in run.ports[5].sample_cycles if cycle >= after)
    last = run.command(5, 0, at=sample + 20, clearance=14)
    run.packet(packets.register_read(5, packets.STATE), 12, at=last + 1)
    run.packet(packets.coefficient_write(5, 20, 0x089ABCDE), 34, at=last + 600)
    for tap in (20, 21, 22):
        run.packet(packets.coefficient_read(5, tap), 34)
    run.register_read(5, packets.STATE)
    block = run.build(end, activation_lengths=[6] * 8)
    check_timing(run, block)
    run.window = (full_load, end)
    return run, block


def overrun():
    levels = [32, 16, 32, 16, 32, 16, 32, 16]
    delays = [4, 5, 6, 7, 8, 9, 10, 12]
    run = RunBuilder("overrun", levels, delays)
    end = 72000
    staggered_traffic(run, range(7), 300, end)
    run.spread(7, 310, 60, end, lead=2)
    for port in range(7):
        set_parameters(run, port, bulk_delay=delays[port], step=3, block_length=16, activation_length=6)
        run.ports[port].far_end_from_start = False
    for port in range(7):
        run.command(port, 1)
    set_parameters(run, 7, bulk_delay=delays[7], step=3, block_length=16)
    run.load_coefficients(7, close_words(run.ports[7]))
    run.ports[7].freeze_always = True
    run.late_ports = {7}
    run.command(7, 2, at=38000, clearance=12)
    block = run.build(end, activation_lengths=[6] * 8)
    run.register_read(7, packets.STATUS, at=end - 2500)
    run.register_read(0, packets.STATUS)
    block = run.build(end, activation_lengths=[6] * 8)
    timing = check_timing(run, block, late_ports={7})
    if timing.sure_late_ports != {7}:
        raise CaseError(f"overrun: sure late ports are {timing.sure_late_ports}")
    sure = timing.first_late[7][1] + 400
    if sure > end - 2600:
        raise CaseError("overrun: the overrun comes too late for the status read")
    block = run.build(end, activation_lengths=[6] * 8, overrun_ports={7: sure})
    run.figures = {"first overrun (cycle range)": timing.first_late[7]}
    return run, block


def bist_traffic():
    levels = [32, 16, 32, 16, 32, 16, 32, 16]
    delays = [16, 3, 8, 5, 16, 16, 16, 16]
    run = RunBuilder("bist_traffic", levels, delays)
    end = 76000
    staggered_traffic(run, range(8), 300, end)
    run.register_read(0, packets.BULK_DELAY)
    start = 2000
    run.tdr_update(start, 0x000001)
    run.packet(packets.register_read(1, packets.BULK_DELAY), 12, at=start + 1100)
    run.packet(packets.register_write(2, packets.STEP, 6), 12)
    run.packet(packets.register_read(2, packets.STEP), 12)
    run.packet(packets.register_write(1, packets.STATE, 1), 16)
    run.packet(packets.register_write(3, packets.STATE, 2), 16)
    run.packet(packets.register_write(4, packets.STATE, 0), 16)
    run.packet(packets.register_write(5, packets.STATE, 3), 16)
    run.packet(packets.coefficient_read(6, 10), 42)
    run.packet(packets.coefficient_write(6, 10, 0x55555555), 42)
    run.packet(packets.coefficient_read(6, 240), 42)
    run.packet(packets.register_write(7, packets.BULK_DELAY, 2), 12)
    run.packet(packets.register_write(7, packets.BLOCK_LENGTH, 20), 12)
    run.packet(packets.register_read(7, packets.BLOCK_LENGTH), 12)
    run.packet(packets.register_read(0, packets.STATUS), 12)
    if run.cursor > start + 4000:
        raise CaseError("bist_traffic: requests run past the sure part of the bist run")
    run.tdr_check(start + 8000, TDR_PASSED)
    active = (0, 1, 2, 3)
    run.cursor = start + 8100
    for port in active:
        set_parameters(run, port, bulk_delay=delays[port], step=3, block_length=16, activation_length=6)
        run.ports[port].far_end_from_start = False
    for port in active:
        run.command(port, 1)
    block = run.build(end, activation_lengths=[6] * 8)
    window = max(tracking_start(block, port) for port in active)
    cycle = window + 300
    for port in active:
        cycle = run.coefficient_read(port, 50 * port, at=read_cycle(block, port, cycle)) + 100
    for port in active:
        run.register_read(port, packets.STATUS)
    block = run.build(end, activation_lengths=[6] * 8)
    check_timing(run, block)
    run.window = (window, end)
    return run, block


def saturation():
    levels = [32, 16, 32, 32, 16, 32, 16, 16]
    delays = [16, 16, 16, 3, 16, 16, 9, 16]
    run = RunBuilder("saturation", levels, delays)
    staggered_traffic(run, range(8), 260, 250000)
    tracking = (3, 6)

    # port 6 sees six times the usual echo, so its samples clip at full scale
    run.ports[6].response = 6 * run.ports[6].response

    # port 3 at the coefficient limits tap by tap, a block end every pass
    set_parameters(run, 3, bulk_delay=3, step=0, block_length=1)
    run.load_coefficients(3, [COEFFICIENT_HIGH if tap % 2 == 0 else COEFFICIENT_LOW for tap in range(TAPS)])

    # port 6 at random limits with random gradients, a block end every second pass
    set_parameters(run, 6, bulk_delay=9, step=1, block_length=2)
    rng = np.random.default_rng(seed_of("saturation limits and gradients"))
    limits = rng.choice([COEFFICIENT_HIGH, COEFFICIENT_LOW], size=TAPS)
    gradients = rng.integers(-(1 << 11), 1 << 11, size=TAPS)
    run.load_coefficients(6, [int(limit) | (int(gradient) & 0xFFF) for limit, gradient in zip(limits, gradients)])

    for port in tracking:
        run.command(port, 2)
    stop = window_end(run, tracking, symbols=24)

    # each port goes down in a gap of its traffic, then its words are read exactly
    for port in tracking:
        gap = min(cycle for cycle in run.ports[port].sample_cycles if cycle >= max(stop, run.cursor + 300)) + 10
        run.pause(port, gap, 800)
        last = run.command(port, 0, at=gap + 400)
        run.cursor = last + 600
        for tap in (0, 1, 2, 3, 120, 239):
            run.packet(packets.coefficient_read(port, tap), COEFFICIENT_READ_COST)
        run.register_read(port, packets.STATE)
    end = run.cursor + 1000
    block = run.build(end)
    check_timing(run, block)

    # a case whose estimates or residuals miss a limit on either port is refused
    run.figures = {}
    for port in tracking:
        counted = [item for item in block.residuals if item.port == port and item.n is not None]
        estimates = [item.estimate for item in counted]
        residuals = [item.value for item in counted]
        for name, values in (("estimates", estimates), ("residuals", residuals)):
            limits = (values.count(32767), values.count(-32768))
            if 0 in limits:
                raise CaseError(f"saturation: port {port} {name} at +32767 and -32768: {limits}")
            run.figures[f"port {port} {name} at +32767 / -32768"] = limits
    return run, block


RUNS = {
    "workload": workload,
    "idle": idle,
    "two_ports": two_ports,
    "activation": activation,
    "burst": burst,
    "coef_access": coef_access,
    "overrun": overrun,
    "bist_traffic": bist_traffic,
    "saturation": saturation,
}


# output

def write_case(directory, run, block):
    check_stimulus(run, fast_ports=run.late_ports)
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "stimulus.hex", stimulus_lines(run.records_out))
    write_lines(
        directory / "residuals.hex",
        [residual_line(item.port, item.value, item.either) for item in block.residuals],
        RESIDUAL_DIGITS,
    )
    write_lines(directory / "responses.hex", [response_line(*item) for item in block.responses], RESPONSE_DIGITS)
    write_lines(directory / "events.hex", [event_line(code, port) for code, port in block.events], EVENT_DIGITS)


def summary(name, run, block):
    estimates = sum(1 for item in block.residuals if item.estimate != 0)
    either = sum(1 for item in block.residuals if item.either)
    masked = sum(1 for _, mask in block.responses if mask != 0xFF)
    line = (
        f"{name}: {run.end} cycles, {len(block.residuals)} residuals ({estimates} with estimates, {either} either), "
        f"{len(block.responses)} response bytes ({masked} masked), {len(block.events)} events"
    )
    if run.clipped:
        line += f", {run.clipped} clipped samples"
    return line


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--figures", action="store_true", help="print echo reduction figures")
    arguments = parser.parse_args(argv)
    names = arguments.runs or list(RUNS)
    for name in names:
        run, block = RUNS[name]()
        write_case(arguments.output / name, run, block)
        print(summary(name, run, block))
        if arguments.figures:
            for key, value in getattr(run, "figures", {}).items():
                print(f"  {key}: {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
