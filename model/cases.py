# ==============================================================================
# cases.py    Estimate test cases for the testbench
# ==============================================================================

import argparse
import os
import random

from model.estimator import CAPTURE_LENGTH, CARRIERS, SIN, Config, basis_word, estimate, field_width, frozen_reads
from model.transmit import pack, sat16, unpack

TAP_COUNTS = (3, 4, 5, 6)

ADDRESS_CARRIER_EN = 0x0008
ADDRESS_LAGS = 0x0009
ADDRESS_CAPTURES = 0x000A
ADDRESS_STEP = 0x000B
ADDRESS_SETTLE = 0x000C
ADDRESS_RESTART_LIMIT = 0x000D
ADDRESS_FREQ = 0x0010
ADDRESS_TAP = 0x0020
ADDRESS_DC = 0x0028
ADDRESS_BASIS = 0x2000

README = """\
Estimate case written by model/cases.py from the reference model (make model).
Regenerate it rather than edit it.

The case has five files, each with one 32-bit word per line in hexadecimal.

  File        Contents
  config.hex  register writes in ring order, each an address line and a data line
  tx.hex      transmit samples {I, Q}, 1,024 for each capture in turn
  obs.hex     observation samples, aligned with tx.hex
  expect.hex  new taps 0 to NUM_TAPS-1, then the response word of every enabled
              carrier in ascending order, for lags FIRST to LAST
  frozen.hex  frozen-word reads after the estimate, each an address line and a
              data line, for every pass carrier and lag of the estimate
"""


# ------------------------------------------------------------------------------
# Signal sources
# ------------------------------------------------------------------------------

class Source:
    """Integer-only pseudo-random source, so the files are identical on every
    host and Python version."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low, high):
        span = high - low + 1
        return low + self.generator.getrandbits(32) % span

    def symbol(self, amplitude):
        levels = (-3, -1, 1, 3)
        i = levels[self.generator.getrandbits(2)]
        q = levels[self.generator.getrandbits(2)]
        return (amplitude * i // 3, amplitude * q // 3)


def carrier(symbols, hold, freq, start, length):
    samples = []
    for t in range(start, start + length):
        si, sq = symbols[(t - start) // hold]
        theta = ((t * freq) % 65536) >> 6
        s = SIN[theta]
        co = SIN[(theta + 256) % 1024]
        samples.append(((si * co - sq * s + (1 << 14)) >> 15, (sq * co + si * s + (1 << 14)) >> 15))
    return samples


def transmit_signal(source, carriers, start, noise):
    """carriers holds (freq, amplitude, hold) per carrier; hold = 0 gives an
    unmodulated tone."""
    total = [(0, 0)] * CAPTURE_LENGTH
    for freq, amplitude, hold in carriers:
        if hold:
            symbols = [source.symbol(amplitude) for _ in range(CAPTURE_LENGTH // hold)]
        else:
            symbols = [(amplitude, 0)]
            hold = CAPTURE_LENGTH
        wave = carrier(symbols, hold, freq, start, CAPTURE_LENGTH)
        total = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(total, wave)]
    return [(sat16(i + source.uniform(-noise, noise)), sat16(q + source.uniform(-noise, noise)))
            for i, q in total]


def with_image(source, samples, beta, noise):
    bi, bq = beta
    observed = []
    for yi, yq in samples:
        oi = ((yi << 15) + bi * yi + bq * yq + (1 << 14)) >> 15
        oq = ((yq << 15) + bq * yi - bi * yq + (1 << 14)) >> 15
        observed.append((sat16(oi + source.uniform(-noise, noise)),
                         sat16(oq + source.uniform(-noise, noise))))
    return observed


# ------------------------------------------------------------------------------
# Case definitions
# ------------------------------------------------------------------------------

def random_basis(config, source, width):
    """Uniform random fields in every basis word; returns the field range."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for c in config.enabled():
        for lag in config.lags:
            fields = [source.uniform(low, high) for _ in range(config.num_taps)]
            config.basis[(c, lag)] = basis_word(fields, width)
    return low, high


def estimate_short(num_taps):
    """One capture, carriers 0, 2 and 3 with 0 and 3 mirrored, lags 60 to 63.
    Carrier 1 is disabled but holds the mirror frequency of carrier 0."""
    source = Source(1000 + num_taps)
    width = field_width(num_taps)
    freq = [5000, 60536, 12000, 60536]
    config = Config(num_taps=num_taps, carrier_en=0b1101, freq=freq,
                    lag_first=60, lag_last=63, capture_count=0, mu=3,
                    settle=64, restart_limit=8)

    # Random fields, with both extremes in the first word
    low, high = random_basis(config, source, width)
    first = (config.enabled()[0], config.lag_first)
    extremes = [low if k % 2 else high for k in range(num_taps)]
    config.basis[first] = basis_word(extremes, width)

    config.taps = [(source.uniform(-4000, 4000), source.uniform(-4000, 4000)) for _ in range(num_taps)]
    config.dc = (source.uniform(-200, 200), source.uniform(-200, 200))

    carriers = [(5000, 7000, 16), (12000, 5000, 8), (60536, 6000, 32)]
    reference = transmit_signal(source, carriers, 0, 40)
    observation = with_image(source, reference, (1800, -900), 60)
    return config, [(reference, observation)]


def estimate_full(num_taps):
    """Four captures of all four carriers, lags 0 and 1, a large image so that
    the responses and the new taps saturate. Carriers 0 and 2 mirror near the
    rails, and carrier 1 sits at 0 with no partner, so it is a pass carrier."""
    source = Source(2000 + num_taps)
    width = field_width(num_taps)
    freq = [3000, 0, 62536, 9000]
    config = Config(num_taps=num_taps, carrier_en=0b1111, freq=freq,
                    lag_first=0, lag_last=1, capture_count=3, mu=0,
                    settle=64, restart_limit=8)

    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for c in config.enabled():
        for lag in config.lags:
            fields = [high if (k + c) % 2 == 0 else low for k in range(num_taps)]
            config.basis[(c, lag)] = basis_word(fields, width)

    # Taps 0 and 1 are driven past both rails, tap 2 swings across zero
    starts = [(-30000, 30000), (30000, -30000), (30000, -30000), (-30000, 30000), (1000, -1000), (-1000, 1000)]
    config.taps = starts[:num_taps]
    config.dc = (0, 0)

    carriers = [(3000, 20000, 0), (62536, 9000, 16), (9000, 3000, 8), (0, 2500, 32)]
    captures = []
    for index in range(config.captures):
        reference = transmit_signal(source, carriers, index * CAPTURE_LENGTH, 800)
        observation = with_image(source, reference, (14000, -14000), 200)
        captures.append((reference, observation))
    return config, captures


def estimate_start(num_taps):
    """One capture of carriers 0 and 1 mirrored about the LO, so carrier 1 is
    the partner, at lag 63 alone. The testbench runs the estimates before this
    one with FREQ[1] off the mirror and writes FREQ[1] as the estimate starts."""
    source = Source(3000 + num_taps)
    width = field_width(num_taps)
    freq = [4000, 61536, 0, 0]
    config = Config(num_taps=num_taps, carrier_en=0b0011, freq=freq,
                    lag_first=63, lag_last=63, capture_count=0, mu=2,
                    settle=64, restart_limit=8)

    random_basis(config, source, width)

    config.taps = [(source.uniform(-3000, 3000), source.uniform(-3000, 3000)) for _ in range(num_taps)]
    config.dc = (source.uniform(-100, 100), source.uniform(-100, 100))

    carriers = [(4000, 9000, 16), (61536, 7000, 8)]
    reference = transmit_signal(source, carriers, 0, 40)
    observation = with_image(source, reference, (-1600, 1100), 60)
    return config, [(reference, observation)]


CASES = {"estimate_short": estimate_short, "estimate_full": estimate_full, "estimate_start": estimate_start}


# ------------------------------------------------------------------------------
# File writing
# ------------------------------------------------------------------------------

def register_writes(config):
    writes = []
    for c in config.enabled():
        for lag in config.lags:
            word = config.basis[(c, lag)]
            address = ADDRESS_BASIS + 2 * (c * 64 + lag)
            writes.append((address, word & 0xFFFFFFFF))
            writes.append((address + 1, word >> 32))
    writes.append((ADDRESS_CARRIER_EN, config.carrier_en))
    for c in range(CARRIERS):
        writes.append((ADDRESS_FREQ + c, config.freq[c]))
    writes.append((ADDRESS_LAGS, (config.lag_last << 8) | config.lag_first))
    writes.append((ADDRESS_CAPTURES, config.capture_count))
    writes.append((ADDRESS_STEP, config.mu))
    writes.append((ADDRESS_SETTLE, config.settle))
    writes.append((ADDRESS_RESTART_LIMIT, config.restart_limit))
    for k, tap in enumerate(config.taps):
        writes.append((ADDRESS_TAP + k, pack(tap)))
    writes.append((ADDRESS_DC, pack(config.dc)))
    return writes


def expected_words(config, result):
    words = [pack(tap) for tap in result.taps]
    for c in config.enabled():
        for lag in config.lags:
            words.append(pack(result.responses[(c, lag)]))
    return words


def write_lines(path, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%08x\n" % value)


def write_case(directory, config, captures):
    result = estimate(config, captures)
    os.makedirs(directory, exist_ok=True)

    config_lines = []
    for address, data in register_writes(config):
        config_lines += [address, data]
    write_lines(os.path.join(directory, "config.hex"), config_lines)
    write_lines(os.path.join(directory, "tx.hex"), [pack(s) for ref, _ in captures for s in ref])
    write_lines(os.path.join(directory, "obs.hex"), [pack(s) for _, obs in captures for s in obs])
    write_lines(os.path.join(directory, "expect.hex"), expected_words(config, result))
    frozen_lines = []
    for address, data in frozen_reads(result):
        frozen_lines += [address, data]
    write_lines(os.path.join(directory, "frozen.hex"), frozen_lines)
    with open(os.path.join(directory, "README"), "w") as handle:
        handle.write(README)
    return result


# ------------------------------------------------------------------------------
# File reading
# ------------------------------------------------------------------------------

def read_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(directory, num_taps):
    """Rebuilds the configuration and captures from a case directory, the way
    the testbench sees them, and returns them with the expected words."""
    values = read_lines(os.path.join(directory, "config.hex"))
    writes = list(zip(values[0::2], values[1::2]))
    registers = {}
    staging = 0
    basis = {}
    for address, data in writes:
        if ADDRESS_BASIS <= address < ADDRESS_BASIS + 0x200:
            index = (address - ADDRESS_BASIS) >> 1
            if address & 1:
                basis[(index >> 6, index & 63)] = (data << 32) | staging
            else:
                staging = data
        else:
            registers[address] = data

    lags = registers[ADDRESS_LAGS]
    config = Config(num_taps=num_taps,
                    carrier_en=registers[ADDRESS_CARRIER_EN] & 0xF,
                    freq=[registers[ADDRESS_FREQ + c] & 0xFFFF for c in range(CARRIERS)],
                    lag_first=lags & 63, lag_last=(lags >> 8) & 63,
                    capture_count=registers[ADDRESS_CAPTURES] & 0xF,
                    mu=registers[ADDRESS_STEP] & 0xF,
                    settle=registers[ADDRESS_SETTLE] & 0xFFFF,
                    restart_limit=registers[ADDRESS_RESTART_LIMIT] & 0xFF,
                    basis=basis,
                    taps=[unpack(registers[ADDRESS_TAP + k]) for k in range(num_taps)],
                    dc=unpack(registers[ADDRESS_DC]))

    reference = [unpack(word) for word in read_lines(os.path.join(directory, "tx.hex"))]
    observation = [unpack(word) for word in read_lines(os.path.join(directory, "obs.hex"))]
    captures = [(reference[i:i + CAPTURE_LENGTH], observation[i:i + CAPTURE_LENGTH])
                for i in range(0, len(reference), CAPTURE_LENGTH)]
    expect = read_lines(os.path.join(directory, "expect.hex"))
    return config, captures, expect


def main():
    parser = argparse.ArgumentParser(description="Write the estimate test cases.")
    parser.add_argument("--out", required=True, help="folder that receives <case>_t<N>/")
    arguments = parser.parse_args()
    for name, build in CASES.items():
        for num_taps in TAP_COUNTS:
            directory = os.path.join(arguments.out, "%s_t%d" % (name, num_taps))
            config, captures = build(num_taps)
            result = write_case(directory, config, captures)
            print("%-22s taps %s" % (os.path.basename(directory),
                                     " ".join("%08x" % pack(tap) for tap in result.taps)))


if __name__ == "__main__":
    main()
