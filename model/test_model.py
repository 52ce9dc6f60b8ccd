import filecmp
from pathlib import Path

import numpy as np
import pytest

from . import cases, packets
from .block import Block
from .hexfiles import CONFIG_BYTE, FREEZE, SAMPLE, Record, parse_stimulus
from .numbers import round_shift, saturate
from .port import CLEAR, CORRELATE, LOAD, TRACK, TRACKING, WAIT, PortCore, Settings, load_coefficient


def make_port(bulk_delay=3, activation_length=6, step=0, block_length=4):
    settings = Settings()
    settings.bulk_delay = bulk_delay
    settings.activation_length = activation_length
    settings.step = step
    settings.block_length = block_length
    return PortCore(0, settings)


def feed(port, codes, samples, frozen=()):
    out = []
    for n, (code, sample) in enumerate(zip(codes, samples)):
        port.take_symbol(code & 0x1F)
        out.append(port.take_sample(sample, n in frozen, 172 * n))
    return out


# rounding and saturation

@pytest.mark.parametrize(
    "value, shift, expected",
    [(31, 6, 0), (32, 6, 1), (-32, 6, 0), (-33, 6, -1), (-96, 6, -1), (-97, 6, -2), (-5, 0, -5), (-3, 1, -1)],
)
def test_round(value, shift, expected):
    assert round_shift(value, shift) == expected


@pytest.mark.parametrize(
    "value, bits, expected",
    [(524287, 20, 524287), (524288, 20, 524287), (-524288, 20, -524288), (-524289, 20, -524288), (40000, 16, 32767)],
)
def test_saturate(value, bits, expected):
    assert saturate(value, bits) == expected


@pytest.mark.parametrize(
    "correlation, length, expected",
    [
        (100, 6, 1600),
        (-100, 6, -1600),
        (40000, 6, 524287),
        (-40000, 6, -524288),
        (1234, 10, 1234),
        (6, 12, 2),
        (-6, 12, -1),
        (-16, 15, 0),
        (-17, 15, -1),
        (1 << 31 - 1, 11, 524287),
    ],
)
def test_load_shift(correlation, length, expected):
    assert load_coefficient(correlation, length) == expected


# a tracking estimate worked by hand

def test_tracking_estimate():
    port = make_port(bulk_delay=3)
    words = [0] * 240
    words[0] = 1024 << 12
    words[1] = (-512 & 0xFFFFF) << 12
    words[2] = 300 << 12
    for tap, word in enumerate(words):
        port.write_word(tap, word)
    port.start("resume")
    codes = [0] * 247
    codes[243] = 3
    codes[242] = -2
    codes[241] = 15
    samples = [0] * 246 + [100]
    out = feed(port, codes, samples)
    # pass 244 is the first track pass and estimates r[246] from x[243], x[242], x[241]:
    # (1024 * 7 - 512 * -3 + 300 * 31 + 512) >> 10 = 18516 >> 10 = 18
    assert [entry.kind for entry in port.pass_log[243:246]] == [WAIT, TRACK, TRACK]
    assert out[246] == (100 - 18, 18, 246)
    assert out[245][1] == 0


def test_gradient_and_block_end():
    port = make_port(bulk_delay=3, step=1, block_length=2)
    for tap in range(240):
        port.write_word(tap, 0)
    port.start("resume")
    codes = [1] * 250
    samples = [0] * 244 + [40, -40]
    feed(port, codes, samples)
    # pass 244: g = round_6(40 * 3) = 2; pass 245 ends the block:
    # g' = 2 + round_6(-120) = 2 - 2 = 0, h = 0
    assert port.words[0] == 0
    port = make_port(bulk_delay=3, step=1, block_length=2)
    for tap in range(240):
        port.write_word(tap, 0)
    port.start("resume")
    feed(port, codes, [0] * 244 + [1000, 1000])
    # g' = 2 * round_6(3000) = 94, h = round_1(94) = 47, g = 0
    assert port.words[0] == 47 << 12
    assert port.pass_log[-1].block_end


# activation schedule

def test_activation_schedule():
    port = make_port(bulk_delay=3, activation_length=6)
    port.write_word(0, 0x12345678)
    port.start("activate")
    rng = np.random.default_rng(1)
    count = 3 + 241 + 64 + 4
    feed(port, rng.integers(-1, 1, count), rng.integers(-50, 50, count))
    kinds = [entry.kind for entry in port.pass_log]
    assert kinds[0] == CLEAR
    assert set(kinds[1:244]) == {WAIT}
    assert kinds[244] == CORRELATE
    assert kinds.count(CORRELATE) == 64
    assert kinds[308] == LOAD
    assert kinds[309] == TRACK


def test_resume_schedule():
    port = make_port(bulk_delay=5)
    for tap in range(240):
        port.write_word(tap, 0)
    port.start("resume")
    feed(port, [0] * 250, [0] * 250)
    kinds = [entry.kind for entry in port.pass_log]
    assert set(kinds[:246]) == {WAIT}
    assert kinds[246] == TRACK


# freeze counting

def test_frozen_correlation_delays_load():
    port = make_port(bulk_delay=3, activation_length=6)
    port.start("activate")
    frozen = {250, 251, 260}
    count = 3 + 241 + 64 + 6
    feed(port, [0] * count, [7] * count, frozen)
    kinds = [entry.kind for entry in port.pass_log]
    assert kinds.index(LOAD) == 308 + len(frozen)
    assert kinds[250] == CORRELATE
    # 64 unfrozen passes of 7 * level(+1), then h = c * 2^4
    assert port.loaded_coefficients[0] == 64 * 7 * 16


def test_frozen_track_pass():
    port = make_port(bulk_delay=3, step=0, block_length=2)
    for tap in range(240):
        port.write_word(tap, 0)
    port.start("resume")
    samples = [0] * 244 + [640, 640, 640]
    feed(port, [0] * 247, samples, frozen={245})
    # passes 244 and 246 form the block; 245 changes nothing
    assert [entry.block_end for entry in port.pass_log[244:247]] == [False, False, True]
    assert port.words[0] == 20 << 12


# packets

def test_packet_framing():
    framer = packets.Framer()
    assert framer.push(0x90) is None
    assert framer.push(0x01) is None
    assert framer.push(0x88) is None
    assert framer.push(0x05) == (packets.REGISTER_READ, 0, [0x05])
    assert framer.push(0x22) is None
    assert framer.push(0xF8 | 3) == (15, 3, [])
    request = packets.coefficient_read(6, 239)
    assert [framer.push(byte) for byte in request] == [None, None, (packets.COEFFICIENT_READ, 6, [0x6F, 0x01])]
    request = packets.coefficient_write(2, 5, 0x7_FFFFFFFF)
    results = [framer.push(byte) for byte in request]
    assert results[:-1] == [None] * 7
    assert packets.join_groups(results[-1][2][2:]) & 0xFFFFFFFF == 0xFFFFFFFF


def run_requests(block, requests, start=100):
    records = []
    cycle = start
    for request in requests:
        for byte in request:
            records.append(Record(cycle, CONFIG_BYTE, 0, byte))
            cycle += 1
        cycle += 50
    return block.run(records)


def test_error_precedence():
    block = Block()
    block.ports[3].state = TRACKING
    run_requests(
        block,
        [
            packets.coefficient_write(3, 250, 0),
            packets.coefficient_write(3, 10, 0),
            packets.register_write(3, packets.BULK_DELAY, 2),
            packets.register_write(3, packets.BULK_DELAY, 20),
            packets.register_write(3, packets.STATE, 1),
            packets.register_write(3, packets.STATE, 3),
            packets.register_read(3, 6),
            packets.unknown_request(3, 0),
        ],
    )
    errors = [value for value, _ in block.responses if value < 0x80]
    assert errors == [2, 3, 2, 3, 3, 2, 2, 1]


# generated cases

def replay(folder):
    lines = (folder / "stimulus.hex").read_text().split()
    records = parse_stimulus(lines)
    freeze = 0
    kept = []
    for record in records:
        if record.kind == FREEZE:
            freeze = record.value & 0xFF
            continue
        if record.kind == SAMPLE:
            record.freeze = bool(freeze >> record.port & 1)
        kept.append(record)
    return kept


def test_replayed_stimulus_gives_the_same_residuals(tmp_path):
    run, block = cases.activation()
    cases.write_case(tmp_path, run, block)
    replayed = Block().run(replay(tmp_path))
    lines = (tmp_path / "residuals.hex").read_text().split()[:-1]
    assert len(lines) == len(replayed.residuals)
    for line, residual in zip(lines, replayed.residuals):
        assert int(line, 16) & 0xFFFF == residual.value & 0xFFFF


def test_cases_are_reproducible(tmp_path):
    assert cases.main(["--output", str(tmp_path)]) == 0
    for run in cases.RUNS:
        for name in ("stimulus.hex", "residuals.hex", "responses.hex", "events.hex"):
            fresh = tmp_path / run / name
            committed = Path(cases.CASES) / run / name
            assert filecmp.cmp(fresh, committed, shallow=False), f"{run}/{name} differs from a fresh generation"
