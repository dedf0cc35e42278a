# ==============================================================================
# estimator.py    Capture passes, correlation sums, merge and tap update
# ==============================================================================

import math
from dataclasses import dataclass, field

from model.transmit import sat16, sat32, signed

CAPTURE_LENGTH = 1024
DECIMATION = 8
CARRIERS = 4
SUM_SHIFT = 12
RECIP_SHIFT = 23

SIN = tuple(math.floor(32767 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(1024))


def recip(lag):
    count = 128 - lag
    return ((1 << (RECIP_SHIFT + 1)) + count) // (2 * count)


def field_width(num_taps):
    if num_taps <= 4:
        return 16
    return {5: 12, 6: 10}[num_taps]


def basis_field(word, tap, width):
    return signed(word >> (tap * width), width)


def basis_word(fields, width):
    word = 0
    for tap, value in enumerate(fields):
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError("basis field %d out of range for F = %d" % (value, width))
        word |= (value & ((1 << width) - 1)) << (tap * width)
    return word


# ------------------------------------------------------------------------------
# Configuration copied at the start of an estimate
# ------------------------------------------------------------------------------

@dataclass
class Config:
    num_taps: int
    carrier_en: int
    freq: list
    lag_first: int = 0
    lag_last: int = 63
    capture_count: int = 0
    mu: int = 4
    settle: int = 256
    restart_limit: int = 16
    basis: dict = field(default_factory=dict)
    taps: list = None
    dc: tuple = (0, 0)

    def __post_init__(self):
        if self.taps is None:
            self.taps = [(0, 0)] * self.num_taps

    @property
    def width(self):
        return field_width(self.num_taps)

    @property
    def captures(self):
        return self.capture_count + 1

    @property
    def lags(self):
        last = max(self.lag_first, self.lag_last)
        return range(self.lag_first, last + 1)

    def enabled(self):
        return [c for c in range(CARRIERS) if (self.carrier_en >> c) & 1]


# ------------------------------------------------------------------------------
# Pairing
# ------------------------------------------------------------------------------

def pair_carriers(carrier_en, freq):
    """Returns {pass carrier: partner or None} and {partner: pass carrier}."""
    enabled = [c for c in range(CARRIERS) if (carrier_en >> c) & 1]
    partner_of = {}
    owner_of = {}
    for c in enabled:
        if c in owner_of:
            continue
        mirror = (65536 - freq[c]) % 65536
        partner_of[c] = None
        for c2 in enabled:
            if c2 > c and c2 not in owner_of and freq[c2] == mirror:
                partner_of[c] = c2
                owner_of[c2] = c
                break
    return partner_of, owner_of


# ------------------------------------------------------------------------------
# Channelizer
# ------------------------------------------------------------------------------

def mix(sample, position, freq):
    ai, aq = sample
    theta = ((position * freq) % 65536) >> 6
    s = SIN[theta]
    co = SIN[(theta + 256) % 1024]
    half = 1 << 14
    down = ((ai * co + aq * s + half) >> 15, (aq * co - ai * s + half) >> 15)
    up = ((ai * co - aq * s + half) >> 15, (aq * co + ai * s + half) >> 15)
    return down, up


def decimate(mixed):
    out = []
    for m in range(len(mixed) // DECIMATION):
        block = mixed[DECIMATION * m:DECIMATION * (m + 1)]
        total_i = sum(v[0] for v in block)
        total_q = sum(v[1] for v in block)
        out.append((sat16((total_i + 8) >> 4), sat16((total_q + 8) >> 4)))
    return out


def channelize(stream, offset, count, freq):
    """Mixes stream positions offset to offset+count-1 and decimates both
    results. Returns (plus, minus), plus being the stream mixed down."""
    down = []
    up = []
    for n in range(count):
        mixed_down, mixed_up = mix(stream[offset + n], offset + n, freq)
        down.append(mixed_down)
        up.append(mixed_up)
    return decimate(down), decimate(up)


# ------------------------------------------------------------------------------
# Correlator
# ------------------------------------------------------------------------------

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def scale_sum(value):
    return sat32((value + (1 << (SUM_SHIFT - 1))) >> SUM_SHIFT)


@dataclass
class Pass:
    carrier: int
    lag: int
    ref_plus: list
    ref_minus: list
    obs_plus: list
    obs_minus: list
    raw: list
    sums: list


def run_pass(reference, observation, carrier, freq, lag):
    count = CAPTURE_LENGTH - DECIMATION * lag
    ref_plus, ref_minus = channelize(reference, 0, count, freq)
    obs_plus, obs_minus = channelize(observation, DECIMATION * lag, count, freq)

    raw = [[0, 0] for _ in range(4)]
    for m in range(len(ref_plus)):
        terms = (cmul(obs_plus[m], conj(ref_plus[m])),
                 cmul(obs_minus[m], ref_plus[m]),
                 cmul(obs_plus[m], ref_minus[m]),
                 cmul(obs_minus[m], conj(ref_minus[m])))
        for k, term in enumerate(terms):
            raw[k][0] += term[0]
            raw[k][1] += term[1]

    sums = [(scale_sum(i), scale_sum(q)) for i, q in raw]
    return Pass(carrier, lag, ref_plus, ref_minus, obs_plus, obs_minus,
                [tuple(v) for v in raw], sums)


def accumulate_sums(old, new):
    return [(sat32(a[0] + b[0]), sat32(a[1] + b[1])) for a, b in zip(old, new)]


def pack_word(sums):
    word = 0
    for k, (i, q) in enumerate(sums):
        word |= (((i & 0xFFFFFFFF) << 32) | (q & 0xFFFFFFFF)) << (64 * k)
    return word


def unpack_word(word):
    return [(signed(word >> (64 * k + 32), 32), signed(word >> (64 * k), 32)) for k in range(4)]


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

def response(h, lag):
    factor = recip(lag)
    half = 1 << (RECIP_SHIFT - 1)
    return (sat16((h[0] * factor + half) >> RECIP_SHIFT),
            sat16((h[1] * factor + half) >> RECIP_SHIFT))


def project(config, responses, taps):
    width = config.width
    shift = width - 1 + config.mu
    half = 1 << (shift - 1)
    updated = []
    for k in range(config.num_taps):
        g_i = 0
        g_q = 0
        for (c, lag), (r_i, r_q) in responses.items():
            b = basis_field(config.basis[(c, lag)], k, width)
            g_i += b * r_i
            g_q += b * r_q
        wi, wq = taps[k]
        updated.append((sat16(wi - ((g_i + half) >> shift)),
                        sat16(wq - ((g_q + half) >> shift))))
    return updated


# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------

@dataclass
class Estimate:
    partner_of: dict
    owner_of: dict
    passes: list
    live: dict
    frozen: dict
    responses: dict
    response_table: dict
    taps: list
    dc: tuple


def estimate(config, captures, frozen=None, response_table=None):
    """captures holds one (reference, observation) pair of 1,024-sample lists
    per capture. frozen and response_table carry words from earlier estimates,
    keyed by (carrier, lag)."""
    if len(captures) != config.captures:
        raise ValueError("expected %d captures, got %d" % (config.captures, len(captures)))
    partner_of, owner_of = pair_carriers(config.carrier_en, config.freq)
    frozen = dict(frozen or {})

    # Passes, first capture writes and later ones add
    live = {}
    passes = []
    for index, (reference, observation) in enumerate(captures):
        if len(reference) != CAPTURE_LENGTH or len(observation) != CAPTURE_LENGTH:
            raise ValueError("capture %d is not %d samples" % (index, CAPTURE_LENGTH))
        for c in partner_of:
            for lag in config.lags:
                result = run_pass(reference, observation, c, config.freq[c], lag)
                passes.append(result)
                if index == 0:
                    live[(c, lag)] = result.sums
                else:
                    live[(c, lag)] = accumulate_sums(live[(c, lag)], result.sums)

    # Freeze
    for key, sums in live.items():
        frozen[key] = list(sums)

    # Image response per enabled carrier
    responses = {}
    for c in config.enabled():
        for lag in config.lags:
            if c in owner_of:
                h = frozen[(owner_of[c], lag)][2]
            else:
                h = frozen[(c, lag)][1]
            responses[(c, lag)] = response(h, lag)
    table = dict(response_table or {})
    table.update(responses)

    taps = project(config, responses, config.taps)
    return Estimate(partner_of, owner_of, passes, live, frozen, responses, table, taps, config.dc)


def frozen_reads(result):
    """Ring addresses and data of every frozen word written by the estimate."""
    reads = []
    for c, lag in sorted(result.live):
        word = pack_word(result.frozen[(c, lag)])
        for j in range(8):
            reads.append((0x4000 + c * 512 + lag * 8 + j, (word >> (32 * j)) & 0xFFFFFFFF))
    return reads
