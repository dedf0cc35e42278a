# ==============================================================================
# loop.py    Closed image-correction loop run on the model
# ==============================================================================

from model.estimator import CAPTURE_LENGTH, SIN, Config, basis_word, estimate, field_width
from model.transmit import CorrectionFilter, sat16


def tone(amplitude, freq, start, length):
    samples = []
    for t in range(start, start + length):
        theta = ((t * freq) % 65536) >> 6
        s = SIN[theta]
        co = SIN[(theta + 256) % 1024]
        samples.append(((amplitude * co + (1 << 14)) >> 15, (amplitude * s + (1 << 14)) >> 15))
    return samples


def observe(samples, beta):
    """Feedback receiver with an image term: o = y + beta * conj(y), beta in
    tap units (32768 stands for 1.0)."""
    bi, bq = beta
    observed = []
    for yi, yq in samples:
        oi = sat16(((yi << 15) + bi * yi + bq * yq + (1 << 14)) >> 15)
        oq = sat16(((yq << 15) + bq * yi - bi * yq + (1 << 14)) >> 15)
        observed.append((oi, oq))
    return observed


def closed_loop(beta, estimates=8, num_taps=4, freq=4096, amplitude=16384, basis=None, mu=0):
    """Runs the filter, the feedback receiver and the estimator in a loop with
    one carrier and lag 0, and returns tap 0 after each estimate.

    The estimator measures S1 = (w(0) + beta) * |a|^2 for a carrier of
    amplitude a, so a basis field B(0, c, 0) > 0 steps w(0) towards -beta.
    A negative field drives it away. With the defaults the residual
    w(0) + beta halves on every estimate."""
    width = field_width(num_taps)
    if basis is None:
        basis = (1 << (width - 1)) - 1
    fields = [basis] + [0] * (num_taps - 1)
    config = Config(num_taps=num_taps, carrier_en=0x1, freq=[freq, 0, 0, 0],
                    lag_first=0, lag_last=0, mu=mu,
                    basis={(0, 0): basis_word(fields, width)})

    correction = CorrectionFilter(num_taps)
    history = []
    for index in range(estimates):
        reference = tone(amplitude, freq, index * CAPTURE_LENGTH, CAPTURE_LENGTH)
        observation = observe(correction.run(reference), beta)
        result = estimate(config, [(reference, observation)])
        config.taps = result.taps
        correction.load(result.taps, config.dc)
        history.append(result.taps[0])
    return history
