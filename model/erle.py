import argparse
import sys

import numpy as np

from . import channel
from .port import LOAD, PortCore, Settings
from .stimulus import seed_of


def echo_reduction(levels, activation_length, tracking_symbols, step, block_length, bulk_delay=8):
    """Activates one port on a fresh channel, then tracks with far-end data.
    Returns the reduction of the loaded coefficients and of the last 2,000 tracked samples."""
    rng = np.random.default_rng(seed_of(f"erle {levels} {activation_length} {step} {block_length}"))
    response = channel.echo_response(rng, levels)
    load_index = bulk_delay + 241 + (1 << activation_length)
    count = load_index + 1 + tracking_symbols
    codes = channel.data_codes(rng, count, levels)
    scrambler = channel.Scrambler(seed_of(f"erle scrambler {levels}"))
    codes[: load_index + 1] = scrambler.codes(load_index + 1)
    far_active = np.arange(count) > load_index
    echo = channel.echo_signal(response, codes, bulk_delay)
    far_end = channel.far_end_signal(rng, count, levels, far_active)
    samples, _ = channel.received_samples(echo, far_end, rng)

    settings = Settings()
    settings.bulk_delay = bulk_delay
    settings.activation_length = activation_length
    settings.step = step
    settings.block_length = block_length
    port = PortCore(0, settings)
    port.start("activate")
    estimates = np.zeros(count)
    loaded = None
    for index in range(count):
        port.take_symbol(int(codes[index]) & 0x1F)
        _, estimate, _ = port.take_sample(int(samples[index]), False, index)
        estimates[index] = estimate
        if port.pass_log[-1].kind == LOAD:
            loaded = port.loaded_coefficients
    truth = response * 1024
    at_load = 10 * np.log10(np.sum(truth**2) / np.sum((loaded - truth) ** 2))
    tail = slice(count - 2000, count)
    tracking = channel.erle_db(echo[tail], estimates[tail])
    return at_load, tracking


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.erle")
    parser.add_argument("--symbols", type=int, default=20000, help="tracked symbols after the load")
    parser.add_argument("--step", type=int, default=3)
    parser.add_argument("--block-length", type=int, default=16)
    parser.add_argument("--lengths", type=int, nargs="*", default=[7, 10, 12, 15])
    arguments = parser.parse_args(argv)
    print("levels  A  S   L  at load (dB)  tracking (dB)")
    for levels in (16, 32):
        for length in arguments.lengths:
            at_load, tracking = echo_reduction(levels, length, arguments.symbols, arguments.step, arguments.block_length)
            print(f"{levels:6d} {length:2d} {arguments.step:2d} {arguments.block_length:3d} {at_load:13.1f} {tracking:14.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
