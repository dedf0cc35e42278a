# ==============================================================================
# selftest.py    Self-tests of the reference model
# ==============================================================================

import math
import os
import tempfile
import unittest

from model import cases
from model.estimator import (SIN, Config, accumulate_sums, basis_field, basis_word, decimate,
                             estimate, field_width, frozen_reads, mix, pack_word, pair_carriers, project,
                             recip, response, run_pass, scale_sum, unpack_word)
from model.loop import closed_loop, observe, tone
from model.transmit import CorrectionFilter, pack, port_trace


def single(num_taps, taps, dc, samples):
    correction = CorrectionFilter(num_taps)
    correction.load(taps, dc)
    return correction.run(samples)


# ------------------------------------------------------------------------------
# Correction filter
# ------------------------------------------------------------------------------

class FilterTest(unittest.TestCase):

    def test_zero_taps_pass_stream(self):
        samples = [(0, 0), (32767, -32768), (-32768, 32767), (-1, 1)]
        self.assertEqual(single(4, [(0, 0)] * 4, (0, 0), samples), samples)

    def test_half_lsb_rounds_up(self):
        self.assertEqual(single(3, [(1, 0), (0, 0), (0, 0)], (0, 0), [(16384, 0)]), [(16385, 0)])
        self.assertEqual(single(3, [(-1, 0), (0, 0), (0, 0)], (0, 0), [(16384, 0)]), [(16384, 0)])
        self.assertEqual(single(3, [(0, 1), (0, 0), (0, 0)], (0, 0), [(16384, 100)]), [(16384, 101)])
        self.assertEqual(single(3, [(0, -1), (0, 0), (0, 0)], (0, 0), [(16384, 100)]), [(16384, 100)])
        self.assertEqual(single(3, [(-1, 0), (0, 0), (0, 0)], (0, 0), [(0, 16384)]), [(0, 16385)])

    def test_conjugate_delay_line(self):
        # Tap 1 at -1.0 gives y(n) = x(n) - conj(x(n-1))
        taps = [(0, 0), (-32768, 0), (0, 0), (0, 0)]
        samples = [(100, 7), (30, -5), (-8, 40)]
        self.assertEqual(single(4, taps, (0, 0), samples), [(100, 7), (-70, 2), (-38, 35)])

    def test_half_tap_and_dc(self):
        taps = [(16384, 0), (0, 0), (0, 0), (0, 16384)]
        samples = [(1000, 2000), (0, 0), (0, 0), (0, 0)]
        expected = [(1495, 1009), (-5, 9), (-5, 9), (995, 509)]
        self.assertEqual(single(4, taps, (-5, 9), samples), expected)

    def test_saturation_both_rails(self):
        dc = (1, -1)
        self.assertEqual(single(3, [(0, 0)] * 3, dc, [(32766, -32767)]), [(32767, -32768)])
        self.assertEqual(single(3, [(0, 0)] * 3, dc, [(32767, -32768)]), [(32767, -32768)])
        taps = [(-32768, 0), (0, 0), (0, 0)]
        self.assertEqual(single(3, taps, (0, 0), [(0, 20000), (0, -20000)]), [(0, 32767), (0, -32768)])
        taps = [(32767, 0), (0, 0), (0, 0)]
        self.assertEqual(single(3, taps, (0, 0), [(30000, 0), (-30000, 0)]), [(32767, 0), (-32768, 0)])

    def test_gaps_are_not_samples(self):
        taps = [(0, 0), (-32768, 0), (0, 0), (0, 0)]
        cycles = [(1, pack((100, 7))), (0, 0xDEADBEEF), (0, 0), (1, pack((30, -5)))]
        cycles += [(0, 0)] * 8
        trace = port_trace(4, cycles, taps)
        self.assertEqual(trace[6], (1, pack((100, 7))))
        self.assertEqual(trace[7], (0, 0))
        self.assertEqual(trace[8], (0, 0))
        self.assertEqual(trace[9], (1, pack((-70, 2))))
        self.assertEqual([valid for valid, _ in trace[:6]], [0] * 6)

    def test_load_and_reset(self):
        correction = CorrectionFilter(4)
        self.assertEqual(correction.step((100, 7)), (100, 7))
        correction.load([(0, 0), (-32768, 0), (0, 0), (0, 0)], (1, 1))
        self.assertEqual(correction.step((30, -5)), (-69, 3))
        correction.reset()
        self.assertEqual(correction.step((30, -5)), (30, -5))
        correction.reset()
        correction.load([(0, 0), (-32768, 0), (0, 0), (0, 0)], (0, 0))
        self.assertEqual(correction.step((30, -5)), (30, -5))


# ------------------------------------------------------------------------------
# Pairing
# ------------------------------------------------------------------------------

class PairingTest(unittest.TestCase):

    def test_mirrored_pair(self):
        self.assertEqual(pair_carriers(0b0111, [5000, 60536, 7, 0]), ({0: 1, 2: None}, {1: 0}))

    def test_disabled_carrier_skipped(self):
        self.assertEqual(pair_carriers(0b1101, [5000, 60536, 12000, 60536]), ({0: 3, 2: None}, {3: 0}))

    def test_each_carrier_pairs_once(self):
        self.assertEqual(pair_carriers(0b1111, [100, 65436, 65436, 100]), ({0: 1, 2: 3}, {1: 0, 3: 2}))
        self.assertEqual(pair_carriers(0b0111, [100, 65436, 65436, 0]), ({0: 1, 2: None}, {1: 0}))
        self.assertEqual(pair_carriers(0b0111, [100, 65436, 100, 0]), ({0: 1, 2: None}, {1: 0}))

    def test_lowest_partner_wins(self):
        self.assertEqual(pair_carriers(0b0111, [100, 100, 65436, 0]), ({0: 2, 1: None}, {2: 0}))

    def test_self_mirrored_frequencies(self):
        self.assertEqual(pair_carriers(0b1111, [0, 32768, 0, 32768]), ({0: 2, 1: 3}, {2: 0, 3: 1}))
        self.assertEqual(pair_carriers(0b0001, [0, 0, 0, 0]), ({0: None}, {}))


# ------------------------------------------------------------------------------
# Tables, channelizer and correlator
# ------------------------------------------------------------------------------

class ChannelizerTest(unittest.TestCase):

    def test_sin_table(self):
        self.assertEqual((SIN[0], SIN[128], SIN[256], SIN[512], SIN[768]), (0, 23170, 32767, 0, -32767))
        self.assertEqual(SIN[1], 201)

        # Entries must be far from a rounding step so that every libm agrees
        margin = min(abs((32767 * math.sin(2 * math.pi * i / 1024)) % 1 - 0.5) for i in range(1024))
        self.assertGreater(margin, 1e-3)

    def test_recip_table(self):
        self.assertEqual((recip(0), recip(1), recip(62), recip(63)), (65536, 66052, 127100, 129056))

    def test_mixer_quarter_turn(self):
        # theta = 256 at t = 1, so the down mix turns by -90 degrees
        down, up = mix((1000, 2000), 1, 16384)
        self.assertEqual(down, (2000, -1000))
        self.assertEqual(up, (-2000, 1000))

    def test_mixer_zero_frequency(self):
        self.assertEqual(mix((16384, -16384), 77, 0), ((16384, -16383), (16384, -16383)))
        self.assertEqual(mix((20000, 0), 0, 0), ((19999, 0), (19999, 0)))

    def test_decimator_rounding(self):
        self.assertEqual(decimate([(1, -1)] * 8), [(1, 0)])
        self.assertEqual(decimate([(3, -3)] * 8 + [(0, 0)] * 8), [(2, -1), (0, 0)])

    def test_lag_63_pass(self):
        # Constant reference, observation stepping every 8 samples, so that
        # O+(m) = 64 * (m + 63) shows which observation block each product used
        reference = [(16384, 0)] * 1024
        observation = [(128 * (t // 8), 0) for t in range(1024)]
        result = run_pass(reference, observation, 0, 0, 63)
        self.assertEqual(len(result.ref_plus), 65)
        self.assertEqual(len(result.obs_minus), 65)
        self.assertEqual(result.obs_plus[0], (64 * 63, 0))
        self.assertEqual(result.obs_plus[-1], (64 * 127, 0))
        self.assertEqual(result.raw[0], (8192 * 64 * 6175, 0))
        self.assertEqual(result.sums, [(790400, 0)] * 4)
        self.assertEqual(response(result.sums[1], 63), (12160, 0))

    def test_correlator_terms(self):
        # At zero frequency both mixes return the sample, so R = (4096, 2048)
        # and O = (2048, -1024) after decimation
        result = run_pass([(8192, 4096)] * 1024, [(4096, -2048)] * 1024, 0, 0, 0)
        self.assertEqual((result.ref_plus[0], result.obs_minus[0]), ((4096, 2048), (2048, -1024)))
        self.assertEqual(result.sums, [(196608, -262144), (327680, 0), (327680, 0), (196608, -262144)])

    def test_full_scale_bound(self):
        # Corners that stay corners after a quarter-turn mix reach the largest sums
        corners = [(32767, 32767), (-32767, 32767), (-32767, -32767), (32767, -32767)]
        patterns = [
            (0, [(-32768, -32768)] * 1024, [(-32768, -32768)] * 1024),
            (16384, [corners[t % 4] for t in range(1024)], [corners[t % 4] for t in range(1024)]),
            (16384, [corners[t % 4] for t in range(1024)], [corners[(3 * t) % 4] for t in range(1024)]),
            (8192, tone(32767, 8192, 0, 1024), tone(32767, 8192, 0, 1024)),
        ]
        largest = 0
        for freq, reference, observation in patterns:
            for lag in (0, 1):
                result = run_pass(reference, observation, 0, freq, lag)
                for part in (v for pair in result.raw for v in pair):
                    self.assertLess(abs(part), 1 << 38)
                    largest = max(largest, abs(part))

                total = result.sums
                exact = [tuple(v) for v in result.sums]
                for _ in range(15):
                    total = accumulate_sums(total, result.sums)
                    exact = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(exact, result.sums)]
                self.assertEqual(total, exact)
        self.assertGreater(largest, 1 << 35)

        # The bound itself, scaled and added over 16 captures, stays in 32 bits
        self.assertLessEqual(16 * scale_sum((1 << 38) - 1), (1 << 31) - 1)
        self.assertGreaterEqual(16 * scale_sum(-(1 << 38)), -(1 << 31))

    def test_sum_scaling_and_saturation(self):
        self.assertEqual((scale_sum(2047), scale_sum(2048), scale_sum(-2048), scale_sum(-2049)), (0, 1, 0, -1))
        self.assertEqual(scale_sum(1 << 45), (1 << 31) - 1)
        self.assertEqual(scale_sum(-(1 << 45)), -(1 << 31))
        top = [((1 << 31) - 1, -(1 << 31))] * 4
        self.assertEqual(accumulate_sums(top, [(5, -5)] * 4), top)


# ------------------------------------------------------------------------------
# Merge and estimate
# ------------------------------------------------------------------------------

class MergeTest(unittest.TestCase):

    def test_response_rounding(self):
        self.assertEqual(response((640, 64), 0), (5, 1))
        self.assertEqual(response((-64, -65), 0), (0, -1))
        self.assertEqual(response(((1 << 31) - 1, -(1 << 31)), 0), (32767, -32768))

    def test_basis_fields(self):
        self.assertEqual([field_width(n) for n in (3, 4, 5, 6)], [16, 16, 12, 10])
        self.assertEqual(basis_word([1, -1, -2048, 2047, 0], 12), 0x7FF800FFF001)
        word = basis_word([-512, 511, -1, 0, 1, -2], 10)
        self.assertEqual([basis_field(word, k, 10) for k in range(6)], [-512, 511, -1, 0, 1, -2])
        self.assertEqual(basis_field(0x8000 << 48, 3, 16), -32768)

    def test_projection(self):
        config = Config(num_taps=4, carrier_en=1, freq=[0] * 4, lag_first=5, lag_last=5, mu=0,
                        basis={(0, 5): basis_word([16384, -32768, 1, 0], 16)})
        taps = [(10, 20), (32000, -32768), (-5, 5), (0, 0)]
        updated = project(config, {(0, 5): (1000, -3)}, taps)
        self.assertEqual(updated, [(-490, 21), (32767, -32768), (-5, 5), (0, 0)])
        config.mu = 1
        self.assertEqual(project(config, {(0, 5): (1000, -3)}, taps)[0], (-240, 21))

    def test_partner_reads_own_image(self):
        # Only the partner at -f is transmitted, and the observation is its image
        config = Config(num_taps=3, carrier_en=0b11, freq=[4096, 61440, 0, 0], lag_first=0, lag_last=0,
                        basis={(0, 0): 0, (1, 0): 0})
        reference = tone(16384, 61440, 0, 1024)
        observation = observe(reference, (8192, 0))
        observation = [(a[0] - b[0], a[1] - b[1]) for a, b in zip(observation, reference)]
        result = estimate(config, [(reference, observation)])
        self.assertEqual(result.partner_of, {0: 1})
        partner = result.responses[(1, 0)]
        carrier = result.responses[(0, 0)]
        self.assertGreater(partner[0], 1000)
        self.assertLess(abs(partner[1]), 10)
        self.assertLess(max(abs(carrier[0]), abs(carrier[1])), 10)

    def test_correlation_word_layout(self):
        sums = [(1, -1), (0x12345678, 2), (-(1 << 31), (1 << 31) - 1), (0, 3)]
        word = pack_word(sums)
        self.assertEqual(word & ((1 << 128) - 1), (0x12345678 << 96) | (2 << 64) | (1 << 32) | 0xFFFFFFFF)
        self.assertEqual(unpack_word(word), sums)

    def test_captures_accumulate_and_freeze(self):
        config = Config(num_taps=4, carrier_en=0b10, freq=[0, 3000, 0, 0], lag_first=2, lag_last=1,
                        capture_count=1, basis={(1, 2): basis_word([100, 0, 0, 0], 16)})
        first = (tone(9000, 3000, 0, 1024), tone(7000, 3000, 5, 1024))
        second = (tone(9000, 3000, 1024, 1024), tone(5000, 3000, 1029, 1024))
        older = {(1, 9): [(1, 2)] * 4}
        result = estimate(config, [first, second], frozen=older)
        self.assertEqual(list(config.lags), [2])

        expected = accumulate_sums(run_pass(*first, 1, 3000, 2).sums, run_pass(*second, 1, 3000, 2).sums)
        self.assertEqual(result.live[(1, 2)], expected)
        self.assertEqual(result.frozen[(1, 2)], expected)
        self.assertEqual(result.frozen[(1, 9)], [(1, 2)] * 4)
        self.assertEqual(result.responses[(1, 2)], response(expected[1], 2))

        reads = frozen_reads(result)
        self.assertEqual([address for address, _ in reads], list(range(0x4210, 0x4218)))
        self.assertEqual(reads[2][1], expected[1][1] & 0xFFFFFFFF)


# ------------------------------------------------------------------------------
# Loop sign
# ------------------------------------------------------------------------------

class LoopTest(unittest.TestCase):

    def test_positive_basis_converges_to_minus_beta(self):
        beta = (3000, -1500)
        history = closed_loop(beta)
        distances = [abs(wi + beta[0]) + abs(wq + beta[1]) for wi, wq in history]
        self.assertEqual(distances, sorted(distances, reverse=True))
        self.assertLess(distances[-1], 30)

    def test_negative_basis_diverges(self):
        beta = (3000, -1500)
        history = closed_loop(beta, estimates=4, basis=-16384)
        distances = [abs(wi + beta[0]) + abs(wq + beta[1]) for wi, wq in history]
        self.assertEqual(distances, sorted(distances))
        self.assertGreater(distances[-1], 4500)


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

class CaseFileTest(unittest.TestCase):

    def test_files_rebuild_the_estimate(self):
        with tempfile.TemporaryDirectory() as folder:
            for name, build in cases.CASES.items():
                for num_taps in cases.TAP_COUNTS:
                    directory = os.path.join(folder, "%s_t%d" % (name, num_taps))
                    config, captures = build(num_taps)
                    cases.write_case(directory, config, captures)

                    config, captures, expect = cases.read_case(directory, num_taps)
                    self.assertEqual(len(captures), config.captures)
                    result = estimate(config, captures)
                    words = [pack(tap) for tap in result.taps]
                    words += [pack(result.responses[(c, lag)]) for c in config.enabled() for lag in config.lags]
                    self.assertEqual(expect, words)

    def test_register_order(self):
        config, _ = cases.estimate_short(4)
        addresses = [address for address, _ in cases.register_writes(config)]
        basis = 2 * len(config.enabled()) * len(config.lags)
        self.assertTrue(all(0x2000 <= a < 0x2200 for a in addresses[:basis]))
        self.assertEqual(addresses[:2], [0x2000 + 2 * 60, 0x2000 + 2 * 60 + 1])
        self.assertEqual(addresses[basis:], [0x08, 0x10, 0x11, 0x12, 0x13, 0x09, 0x0A, 0x0B, 0x0C, 0x0D,
                                             0x20, 0x21, 0x22, 0x23, 0x28])


if __name__ == "__main__":
    unittest.main(verbosity=2)
