# =============================================================================
# test_model.py : hand-worked checks of the bit-exact model
# =============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sic_model as model


def filled_window(head, words):
    window = model.Window()
    window.load_head(head)
    for index in range(words):
        window.write_word(index)
    return window


def burst_fields(start, length, seed=1, symbols=0, delay=0, gain=(2048, 0)):
    return {"start": start, "length": length, "delay": delay, "seed": seed, "freq": 0,
            "phase": 0, "gain_i": gain[0], "gain_q": gain[1], "symbols": symbols}


# -----------------------------------------------------------------------------
# Code generator
# -----------------------------------------------------------------------------

class CodeTest(unittest.TestCase):

    def test_seed_one(self):
        # State 0x0001 gives -1, then 0x8000 shifts down with zero feedback
        # until bit 5 is set at chip 11, and bit 0 comes back at chip 16.
        expected = [-1] + [1] * 15 + [-1]
        self.assertEqual(model.code_chips(0x0001, 17), expected)

    def test_seed_one_long(self):
        # Continued by hand: 0x6801 feeds back 1 (0xB400), bit 5 returns at
        # chip 22 (0x82D0), bit 3 at chip 26 (0x882D) and bit 0 at chips
        # 27, 29 and 30.
        expected = [-1] + [1] * 15 + [-1] + [1] * 10 + [-1, 1, -1, -1, 1]
        self.assertEqual(model.code_chips(0x0001, 32), expected)

    def test_seed_all_taps(self):
        # 0x002D has taps 0, 2, 3 and 5 set, so the first feedback bit is 0
        self.assertEqual(model.code_chips(0x002D, 6), [-1, 1, -1, -1, 1, -1])

    def test_seed_zero(self):
        self.assertEqual(model.code_chips(0, 40), [1] * 40)

    def test_symbols(self):
        # Symbol 0 is 0b10, so chip k of symbol 0 is c[k] * (1 - j)
        values = model.chip_values(0x0001, 0b10, 3)
        self.assertEqual(values, [(-1, 1), (1, -1), (1, -1)])


# -----------------------------------------------------------------------------
# Interpolator
# -----------------------------------------------------------------------------

class InterpolationTest(unittest.TestCase):

    def test_table_rows(self):
        self.assertEqual(model.COEFFICIENTS[11], [-9, 44, -127, 434, 940, -234, 111, -53])
        self.assertEqual(model.COEFFICIENTS[31], [-48, 67, -95, 1187, -30, 42, -37, 27])

    def test_sample_three_delay_five(self):
        # P = 48 - 5 = 43, chip 1, phase 11. Taps 0 to 5 meet chips 5 down
        # to 0, chip 0 is -1 and chips -1 and -2 are zero:
        # -9 + 44 - 127 + 434 + 940 + 234 = 1516, and Q is its negative.
        chips = model.chip_values(0x0001, 0b10, 6)
        self.assertEqual(model.interpolate(chips, 3, 5), (1516, -1516))

    def test_negative_position(self):
        # P = -1 rounds down to chip -1 at phase 31, so only taps 0 to 3
        # meet chips 3 down to 0: -48 + 67 - 95 + 1187 = 1111.
        chips = model.chip_values(0, 0, 6)
        self.assertEqual(model.interpolate(chips, 0, 1), (1111, 1111))


# -----------------------------------------------------------------------------
# NCO, rotation and gain
# -----------------------------------------------------------------------------

class RotationTest(unittest.TestCase):

    def test_quarter_turn(self):
        # cos 0 and sin 2047: 500 * 2047 / 2048 = 499.75 and 1000 * 2047 / 2048 = 999.51
        self.assertEqual((model.COSINE[64], model.SINE[64]), (0, 2047))
        self.assertEqual(model.rotate(1000, -500, 64), (499, 999))

    def test_rounds_down(self):
        # -1000 * 2047 / 2048 = -999.51, which rounds down to -1000
        self.assertEqual(model.rotate(-1000, 0, 0), (-1000, 0))

    def test_negative_step(self):
        # 0x0100 - 0x0200 wraps to 0xFF00, entry 255
        self.assertEqual(model.nco_index(0x0100, -0x0200, 1), 255)
        self.assertEqual(model.nco_index(0x0100, -0x0200, 0), 1)

    def test_gain(self):
        self.assertEqual(model.apply_gain(499, 999, 2048, 0), (249, 499))
        self.assertEqual(model.apply_gain(-1000, 0, 2048, 1), (-500, -1))
        self.assertEqual(model.apply_gain(-1001, 0, 2048, 0), (-501, 0))


# -----------------------------------------------------------------------------
# Saturation
# -----------------------------------------------------------------------------

class SaturationTest(unittest.TestCase):

    def test_gain_limits(self):
        # I: 2 * 4094 * -32768 / 4096 = -65504, Q: the two products cancel
        self.assertEqual(model.apply_gain(4094, -4094, -32768, -32768), (-32768, 0))
        self.assertEqual(model.apply_gain(4094, 4094, 32767, 32767), (0, 32767))

    def test_subtraction_limits(self):
        sample = model.pack_sample(-30000, 30000)
        self.assertEqual(model.subtract_sample(sample, (5000, -5000)),
                         model.pack_sample(-32768, 32767))
        self.assertEqual(model.subtract_sample(sample, (2768, -2767)),
                         model.pack_sample(-32768, 32767))
        self.assertEqual(model.subtract_sample(sample, (2767, -2766)),
                         model.pack_sample(-32767, 32766))

    def test_half_word_unchanged(self):
        word = model.pack_word(model.pack_sample(100, -100), model.pack_sample(-32768, 32767))
        result = model.subtract_word(word, (1, 2), (0, 0))
        self.assertEqual(result, model.pack_word(model.pack_sample(99, -102),
                                                 model.pack_sample(-32768, 32767)))


# -----------------------------------------------------------------------------
# Liveness and detector reads
# -----------------------------------------------------------------------------

class LivenessTest(unittest.TestCase):

    def test_full_window_bounds(self):
        window = filled_window(1000, 5000)
        head = window.head
        self.assertEqual(window.fill, 4096)
        self.assertFalse(window.is_live(head))
        self.assertTrue(window.is_live(head - 1))
        self.assertTrue(window.is_live(head - 4095))
        self.assertFalse(window.is_live(head - 4096))
        self.assertFalse(window.is_live(head + 1))

    def test_across_head_wrap(self):
        window = filled_window((1 << 31) - 3996, 4096)
        self.assertEqual(window.head, 100)
        top = (1 << 31) - 1
        self.assertFalse(window.is_live(100))
        self.assertTrue(window.is_live(99))
        self.assertTrue(window.is_live(0))
        self.assertTrue(window.is_live(top))
        self.assertTrue(window.is_live(top + 1 - 3995))
        self.assertFalse(window.is_live(top + 1 - 3996))

    def test_fill_bound(self):
        window = filled_window(7, 100)
        self.assertEqual(window.fill, 100)
        self.assertTrue(window.is_live(window.head - 100))
        self.assertFalse(window.is_live(window.head - 101))
        self.assertFalse(window.is_live(window.head - 4095))

    def test_head_load_clears_fill(self):
        window = filled_window(7, 5000)
        window.load_head(7 + 5000)
        self.assertFalse(window.is_live(window.head - 1))

    def test_detector(self):
        window = filled_window(0x1234567, 4200)
        head = window.head
        for distance, miss in ((0, 1), (1, 0), (4095, 0), (4096, 1), (6000, 1), (8191, 1)):
            address = (head - distance) & model.DETECTOR_MASK
            self.assertEqual(model.detector_read(window, address)[0], miss, distance)
        self.assertEqual(model.detector_read(window, (head - 1) & model.DETECTOR_MASK),
                         (0, 4199))
        self.assertEqual(model.detector_read(window, head & model.DETECTOR_MASK), (1, 0))

    def test_detector_fill(self):
        window = filled_window(0, 100)
        self.assertEqual(model.detector_read(window, 0), (0, 0))
        self.assertEqual(model.detector_read(window, model.DETECTOR_MASK), (1, 0))


# -----------------------------------------------------------------------------
# Head width against the START field
# -----------------------------------------------------------------------------

def wide_head_live(head, address):
    # First form of the rule: head as wide as START, no fill count
    return 1 <= (head - address) % (1 << 32) <= min(4096, head)


class StartWrapTest(unittest.TestCase):

    def test_burst_across_start_wrap(self):
        window = filled_window((1 << 31) - 1500, 4096)
        self.assertEqual(window.head, 2596)
        fields = burst_fields((1 << 32) - 9, 20)
        flags, written, skipped = model.run_burst(window, fields)
        # Samples 2^32 - 9 to 2^32 + 10 fill words 2^31 - 5 to 2^31 - 1 and 0 to 5
        self.assertEqual((flags, len(written), skipped), (0, 11, []))
        self.assertEqual(written[0], (1 << 31) - 5)
        self.assertEqual(written[-1], 5)

        # The wide head has counted past 2^31 while START wrapped to 0
        wide_head = (1 << 31) - 1500 + 4096
        self.assertFalse(wide_head_live(wide_head, model.word_of_sample(10)))
        self.assertTrue(window.is_live(model.word_of_sample(10)))

    def test_after_head_wrap(self):
        # A wide head that has wrapped to 3 keeps only three words
        self.assertFalse(wide_head_live(3, (1 << 32) - 1))
        window = filled_window((1 << 31) - 3, 4096)
        self.assertEqual(window.head, 4093)
        self.assertTrue(window.is_live((1 << 31) - 1))
        self.assertTrue(window.is_live(window.head - 4095))


# -----------------------------------------------------------------------------
# Bursts
# -----------------------------------------------------------------------------

class BurstTest(unittest.TestCase):

    def test_invalid_lengths(self):
        for length in (0, 2049, 4095):
            window = filled_window(50, 4096)
            before = [row[:] for row in window.banks]
            flags, written, skipped = model.run_burst(window, burst_fields(200, length))
            self.assertEqual((flags, written, skipped), (1, [], []))
            self.assertEqual(window.banks, before)

    def test_odd_single_sample(self):
        window = filled_window(0, 10)
        fields = burst_fields(5, 1)
        flags, written, _ = model.run_burst(window, fields)
        # Chip 0 is -(1 + j), tap 4 of phase 0 is 1190, the rotation gives
        # -1190 and the gain halves it to -595.
        self.assertEqual((flags, written), (0, [2]))
        self.assertEqual(window.read(2), model.pack_word(2, model.pack_sample(595, 595)))

    def test_descriptor_round_trip(self):
        fields = burst_fields(0xFFFFFFFF, 2048, seed=0xBEEF, symbols=(1 << 64) - 1, delay=15,
                              gain=(-32768, 32767))
        fields["freq"] = -1
        fields["phase"] = 0xFFFF
        writes = model.descriptor_writes(63, fields)
        self.assertEqual([address for address, _ in writes], [252, 253, 254, 255])
        self.assertEqual(model.armed_bursts(writes), [(63, fields)])
        self.assertEqual(model.armed_bursts(writes[:3]), [])


if __name__ == "__main__":
    unittest.main()
