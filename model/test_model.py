#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ------------------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csf_model as model


def ramp_taps(count):
    half = [2 * (k + 1) for k in range(count // 2)]
    return half + half[::-1]


def impulse(length, index, amplitude):
    samples = [0] * length
    samples[index] = amplitude
    return samples


# ------------------------------------------------------------------------------
# Half-band cascade
# ------------------------------------------------------------------------------


class CascadeTest(unittest.TestCase):

    def test_dc_passes_unchanged(self):
        for level in (1000, -1000, 8191, -8192):
            streams = model.cascade([level] * 400)
            self.assertEqual(streams[1][5:], [level] * 195)
            self.assertEqual(streams[2][7:], [level] * 93)
            self.assertEqual(streams[3][8:], [level] * 42)

    def test_impulse_gives_rounded_coefficients(self):
        # An impulse of 512 at an odd index lands on the even taps
        output = model.half_band_stage(impulse(40, 1, 512))
        self.assertEqual(output[:6], [3, -25, 150, 150, -25, 3])
        output = model.half_band_stage(impulse(40, 0, 512))
        self.assertEqual(output[2], 256)
        self.assertEqual(output[:6], [0, 0, 256, 0, 0, 0])

    def test_negative_rounding(self):
        # The centre tap is 256, so a sample of -1 sums to exactly -256
        self.assertEqual(model.half_band_stage(impulse(12, 0, -1))[2], 0)
        self.assertEqual(model.half_band_stage(impulse(12, 0, -2))[2], -1)
        self.assertEqual(model.half_band_stage(impulse(12, 0, 1))[2], 1)

    def test_first_output_at_second_input(self):
        self.assertEqual(len(model.half_band_stage([7])), 0)
        self.assertEqual(len(model.half_band_stage([7, 7])), 1)
        self.assertEqual(len(model.half_band_stage([7] * 9)), 4)

    def test_overshoot_saturates(self):
        step = [-8192] * 40 + [8191] * 40
        output = model.half_band_stage(step)
        self.assertIn(8191, output[20:26])
        raw = sum(c * s for c, s in zip(model.HALF_BAND, [8191] * 7 + [-8192] * 4))
        self.assertGreater((raw + 256) >> 9, 8191)
        self.assertEqual(min(output), -8192)
        self.assertEqual(max(output), 8191)


# ------------------------------------------------------------------------------
# Filter path and coefficient words
# ------------------------------------------------------------------------------


class PathTest(unittest.TestCase):

    def test_sizes(self):
        self.assertEqual([model.tap_count(1 << code) for code in range(4)], [64, 128, 256, 256])
        self.assertEqual([model.tap_count(1 << code, columns=3) for code in range(4)], [48, 96, 192, 192])

    def test_impulse_gives_coefficients(self):
        taps = ramp_taps(64)

        # Half scale and even taps make the rounding exact
        even = model.path_filter(impulse(200, 1, 8192), taps)
        self.assertEqual(even[:32], [taps[2 * m] // 2 for m in range(32)])
        self.assertEqual(even[32:], [0] * 68)

        odd = model.path_filter(impulse(200, 0, 8192), taps)
        self.assertEqual(odd[:32], [taps[2 * m + 1] // 2 for m in range(32)])

    def test_dc_gain(self):
        taps = [0] * 31 + [16384, 16384] + [0] * 31
        output = model.path_filter([-1234] * 200, taps)
        self.assertEqual(output[40:], [-2468] * 60)

    def test_output_rounding(self):
        # Ties round upwards, so -0.5 becomes 0 and +0.5 becomes 1
        taps = [0] * 31 + [1, 1] + [0] * 31
        self.assertEqual(model.path_filter(impulse(80, 31, -8192), taps)[31], 0)
        self.assertEqual(model.path_filter(impulse(80, 31, -8193), taps)[31], -1)
        self.assertEqual(model.path_filter(impulse(80, 31, 8192), taps)[31], 1)
        self.assertEqual(model.path_filter(impulse(80, 31, 8191), taps)[31], 0)

    def test_full_scale_saturates(self):
        taps = [32767] * 32 + [32767] * 32
        self.assertEqual(model.path_filter([8191] * 80, taps)[-1], 32767)
        self.assertEqual(model.path_filter([-8192] * 80, taps)[-1], -32768)
        taps = [-32768] * 64
        self.assertEqual(model.path_filter([-8192] * 80, taps)[-1], 32767)

    def test_word_layout(self):
        taps = list(range(-16, 16)) + list(range(15, -17, -1))
        words = model.pack_coefficients(taps, 1)
        self.assertEqual(words[0][0], 0xFFF1FFF0)
        self.assertEqual(words[0][3], 0xFFF7FFF6)
        self.assertEqual(words[1][0], 0xFFF9FFF8)
        self.assertEqual(words[3][3], 0x000F000E)
        self.assertEqual(words[0][4:], [0] * 12)
        self.assertEqual(model.unpack_coefficients(words, 1), taps)
        self.assertEqual(model.coefficient_address(5, 7), 0x53)

    def test_word_layout_at_three_columns(self):
        taps = list(range(-12, 12)) + list(range(11, -13, -1))
        words = model.pack_coefficients(taps, 1, columns=3)
        self.assertEqual(len(words), 3)
        self.assertEqual(words[0][0], 0xFFF5FFF4)
        self.assertEqual(words[2][3], 0x000B000A)
        self.assertEqual(model.unpack_coefficients(words, 1, columns=3), taps)
        with self.assertRaises(ValueError):
            model.pack_coefficients(taps, 1)

    def test_set_lines(self):
        self.assertEqual(model.set_line(5, 2, 7), 16 * 22 + 7)
        self.assertEqual(model.set_line(5, 2, 7, columns=3), 16 * 17 + 7)
        with self.assertRaises(ValueError):
            model.set_line(0, 3, 0, columns=3)
        words = list(range(16 * 16 * 3))
        self.assertEqual(model.set_columns(words, 1, columns=3)[2][0], 80)

    def test_columns_match_direct_form(self):
        state = 12345
        stream = []
        for _ in range(300):
            state = (1103515245 * state + 12345) % (1 << 31)
            stream.append((state >> 8) % 16384 - 8192)
        for columns in (4, 3):
            for code in range(4):
                ratio = 1 << code
                count = model.tap_count(ratio, columns)
                half = [((k * 7919) % 65536) - 32768 for k in range(count // 2)]
                taps = half + half[::-1]
                words = model.pack_coefficients(taps, ratio, columns)
                self.assertEqual(model.path_filter_by_columns(stream, words, ratio, columns),
                                 model.path_filter(stream, taps))


# ------------------------------------------------------------------------------
# Reach of an input sample
# ------------------------------------------------------------------------------


class ReachTest(unittest.TestCase):

    columns = 3
    lead_groups = 4
    groups = 6

    @staticmethod
    def pseudo_random(count, seed, low, high):
        state = seed
        values = []
        for _ in range(count):
            state = (1103515245 * state + 12345) % (1 << 31)
            values.append(low + (state >> 8) % (high - low + 1))
        return values

    def test_small_indices(self):
        self.assertEqual([model.first_output_reached(k, 1) for k in range(6)], [0, 0, 1, 1, 2, 2])
        self.assertEqual(model.first_output_reached(15, 8), 0)
        self.assertEqual(model.first_output_reached(16, 8), 1)
        self.assertEqual(model.first_output_reached(24000, 4), 3000)
        with self.assertRaises(ValueError):
            model.first_output_reached(10, 3)

    def test_first_changed_output(self):
        # Each sample is set to both ends of the input range in turn, and the
        # first path output that differs is found by running the whole model
        # again.
        for code in range(4):
            ratio = 1 << code
            group = 2 * ratio
            count = model.tap_count(ratio, self.columns)
            magnitudes = self.pseudo_random(count // 2, 7 + code, 2000, 16000)
            half = [value if index % 3 else -value for index, value in enumerate(magnitudes)]
            taps = half + half[::-1]
            samples = self.pseudo_random(group * (self.lead_groups + self.groups + 4), 11 + code, -3000, 3000)

            def outputs(stream):
                return model.path_filter(model.cascade(stream)[code], taps)

            base = outputs(samples)
            first_changed = {}
            reach = {}
            for k in range(group * self.lead_groups, group * (self.lead_groups + self.groups)):
                changed_at = []
                for value in (-8192, 8191):
                    perturbed = list(samples)
                    perturbed[k] = value
                    changed_at += [m for m, (a, b) in enumerate(zip(base, outputs(perturbed))) if a != b][:1]
                reach[k] = model.first_output_reached(k, ratio)
                with self.subTest(ratio=ratio, sample=k):
                    self.assertTrue(changed_at)
                    self.assertGreaterEqual(min(changed_at), reach[k])

                    # No cascade lies ahead of the path at ratio 1, and every tap is set
                    if ratio == 1:
                        self.assertEqual(min(changed_at), reach[k])
                first_changed[k] = min(changed_at)

            # Every output is changed first by a sample whose reach it is
            for m in range(self.lead_groups + 1, self.lead_groups + self.groups - 1):
                with self.subTest(ratio=ratio, output=m):
                    self.assertIn(m, [first_changed[k] for k in reach if reach[k] == m])


class ReachFourColumnTest(ReachTest):
    columns = 4


# ------------------------------------------------------------------------------
# Crossfade
# ------------------------------------------------------------------------------


class CrossfadeTest(unittest.TestCase):

    def test_end_points(self):
        self.assertEqual(model.crossfade_sample(100, -100, 0, 0), -100)
        self.assertEqual(model.crossfade_sample(100, -100, 7, 3), -100)
        self.assertEqual(model.crossfade_sample(-32768, 32767, 255, 8), 32767)
        self.assertEqual(model.crossfade_length(3), 8)
        self.assertEqual(model.crossfade_length(15), 256)

    def test_weights(self):
        self.assertEqual(model.crossfade_weight(0, 3), 32)
        self.assertEqual(model.crossfade_sample(100, -100, 0, 3), 75)
        self.assertEqual(model.crossfade_sample(100, -100, 3, 3), 0)
        self.assertEqual(model.crossfade_weight(0, 12), 1)

    def test_floor_of_negative_step(self):
        self.assertEqual(model.crossfade_sample(0, -1, 0, 8), -1)
        self.assertEqual(model.crossfade_sample(0, 1, 0, 8), 0)
        self.assertEqual(model.crossfade_sample(5, 4, 254, 8), 4)

    def test_stays_between_inputs(self):
        for a, b in ((-32768, 32767), (32767, -32768), (3, -5), (-7, -7)):
            ramp = model.crossfade([a] * 256, [b] * 256, 8)
            self.assertTrue(all(min(a, b) <= value <= max(a, b) for value in ramp))
            self.assertEqual(ramp[-1], b)


# ------------------------------------------------------------------------------
# Band detectors
# ------------------------------------------------------------------------------


class DetectorTest(unittest.TestCase):

    quarter_i = [1000, 0, -1000, 0] * 8
    quarter_q = [0, 1000, 0, -1000] * 8

    def test_upper_tone_moves_to_dc(self):
        shifted_i, shifted_q = model.frequency_shift(self.quarter_i, self.quarter_q, model.UPPER)
        self.assertEqual(shifted_i, [1000] * 32)
        self.assertEqual(shifted_q, [0] * 32)
        powers = model.detector_powers(self.quarter_i, self.quarter_q, model.UPPER)
        self.assertEqual(powers[:3], [250000, 1000000, 1000000])
        self.assertEqual(model.window_energies(powers, 1)[:2], [625000, 1000000])

    def test_upper_tone_rejected_by_lower(self):
        shifted_i, _ = model.frequency_shift(self.quarter_i, self.quarter_q, model.LOWER)
        self.assertEqual(shifted_i[:4], [1000, -1000, 1000, -1000])
        powers = model.detector_powers(self.quarter_i, self.quarter_q, model.LOWER)
        self.assertEqual(powers[:3], [62500, 0, 0])

    def test_rotation_widens_negative_full_scale(self):
        shifted_i, shifted_q = model.frequency_shift([-8192] * 4, [0] * 4, model.UPPER)
        self.assertEqual(shifted_i, [-8192, 0, 8192, 0])
        self.assertEqual(shifted_q, [0, 8192, 0, -8192])

    def test_filter_floor(self):
        self.assertEqual(model.detector_filter([-1, 0]), [-1])
        self.assertEqual(model.detector_filter([1, 0, 0, 0]), [0, 0])
        self.assertEqual(model.detector_filter([0, 8, 0, 0]), [1, 3])

    def test_window_drops_partial_tail(self):
        self.assertEqual(model.window_energies([1, 2, 3, 4, 5, 6, 7], 2), [2])
        self.assertEqual(model.window_energies([3, 4], 0), [3, 4])

    def test_level_hysteresis(self):
        energies = [50, 100, 90, 85, 79, 200, 185, 179, 150, 79, 250, 0]
        expected = [0, 1, 1, 1, 0, 2, 2, 1, 1, 0, 2, 0]
        self.assertEqual(model.detector_levels(energies, 100, 200, 20), expected)
        self.assertEqual(model.detector_levels([199, 100, 99], 100, 200, 0), [1, 1, 0])

    def test_class(self):
        self.assertEqual(model.band_class(2, 1), 9)
        self.assertEqual(model.band_class(0, 2), 2)
        self.assertEqual(model.band_class(2, 2, override=True, value=5), 5)


if __name__ == "__main__":
    unittest.main()
