# ==============================================================================
# transmit.py    Correction filter of the transmit path
# ==============================================================================

LATENCY = 6


def sat16(value):
    return max(-32768, min(32767, value))


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def unpack(word):
    return (signed(word >> 16, 16), signed(word, 16))


# ------------------------------------------------------------------------------
# Filter state and arithmetic
# ------------------------------------------------------------------------------

class CorrectionFilter:

    def __init__(self, num_taps):
        self.num_taps = num_taps
        self.reset()

    def reset(self):
        self.taps = [(0, 0)] * self.num_taps
        self.dc = (0, 0)
        self.history = [(0, 0)] * self.num_taps

    def load(self, taps, dc):
        if len(taps) != self.num_taps:
            raise ValueError("expected %d taps, got %d" % (self.num_taps, len(taps)))
        self.taps = [tuple(tap) for tap in taps]
        self.dc = tuple(dc)

    def accumulate(self, sample):
        self.history = [tuple(sample)] + self.history[:-1]
        xi, xq = self.history[0]
        di, dq = self.dc
        acc_i = (xi << 15) + (di << 15) + (1 << 14)
        acc_q = (xq << 15) + (dq << 15) + (1 << 14)

        # Each tap multiplies the conjugate of its delayed sample
        for (wi, wq), (hi, hq) in zip(self.taps, self.history):
            acc_i += wi * hi + wq * hq
            acc_q += wq * hi - wi * hq
        return acc_i, acc_q

    def step(self, sample):
        acc_i, acc_q = self.accumulate(sample)
        return (sat16(acc_i >> 15), sat16(acc_q >> 15))

    def run(self, samples):
        return [self.step(sample) for sample in samples]


# ------------------------------------------------------------------------------
# Port view, one entry per clk_core cycle
# ------------------------------------------------------------------------------

def port_trace(num_taps, cycles, taps=None, dc=(0, 0)):
    """cycles holds (tx_in_valid, tx_in_data) per edge after reset; returns
    (tx_out_valid, tx_out_data) per edge for one fixed tap set."""
    correction = CorrectionFilter(num_taps)
    if taps is not None:
        correction.load(taps, dc)
    trace = [(0, 0)] * (len(cycles) + LATENCY)
    for edge, (valid, data) in enumerate(cycles):
        if valid:
            trace[edge + LATENCY] = (1, pack(correction.step(unpack(data))))
    return trace[:len(cycles)]
