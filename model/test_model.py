#!/usr/bin/env python3
"""Checks of the reference model's arithmetic and start clamp."""

import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pgc_model as model  # noqa: E402
from pgc_model import MIN_LEAD, OP_END, OP_FIRE, OP_SYNC, Descriptor  # noqa: E402


def ideal_carrier(amplitude, phase):
    return model.CORDIC_GAIN * amplitude / 4 * cmath.exp(2j * math.pi * phase / 2 ** 32)


class Arithmetic(unittest.TestCase):
    def test_atan_table(self):
        for i, angle in enumerate(model.ATAN):
            self.assertEqual(angle, round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)), i)

    def test_gain(self):
        gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(len(model.ATAN)))
        self.assertAlmostEqual(gain, model.CORDIC_GAIN, places=6)
        self.assertEqual(model.cordic(32767, 0), (13490, 0))

    def test_cordic_error(self):
        rng = random.Random(3)
        cases = [(65535, quadrant << 30) for quadrant in range(4)]
        cases += [(rng.randrange(65536), rng.getrandbits(32)) for _ in range(5000)]
        for amplitude, phase in cases:
            i, q = model.cordic(amplitude, phase)
            ideal = ideal_carrier(amplitude, phase)
            self.assertLessEqual(abs(i - ideal.real), 4, (amplitude, phase))
            self.assertLessEqual(abs(q - ideal.imag), 4, (amplitude, phase))

    def test_full_scale_fits(self):
        for step in range(256):
            i, q = model.cordic(65535, step << 24)
            self.assertLessEqual(math.hypot(i, q), 26982)

    def test_step_multiply(self):
        rng = random.Random(4)
        for _ in range(2000):
            amplitude, phase, freq = rng.randrange(65536), rng.getrandbits(32), rng.getrandbits(32)
            step = 32767 * cmath.exp(2j * math.pi * freq / 2 ** 32)
            odd = model.step_multiply(model.cordic(amplitude, phase),
                                      round(step.real), round(step.imag))
            ideal = ideal_carrier(amplitude, phase + freq)
            self.assertLessEqual(abs(odd[0] - ideal.real), 5)
            self.assertLessEqual(abs(odd[1] - ideal.imag), 5)

    def test_step_wraps(self):
        self.assertEqual(model.step_multiply((-19077, 19077), -32768, -32768), (-27382, 0))

    def test_round_saturate(self):
        self.assertEqual(model.round_saturate(0), 0)
        self.assertEqual(model.round_saturate((1 << 16) - 1), 0)
        self.assertEqual(model.round_saturate(1 << 16), 1)
        self.assertEqual(model.round_saturate(-(1 << 16)), 0)
        self.assertEqual(model.round_saturate(-(1 << 16) - 1), -1)
        self.assertEqual(model.round_saturate(8191 << 17), 8191)
        self.assertEqual(model.round_saturate(8192 << 17), 8191)
        self.assertEqual(model.round_saturate(-(8193 << 17)), -8192)


class Clamp(unittest.TestCase):
    def test_leads(self):
        self.assertEqual(model.clamp(1000, 1023, 0, False), (1023, False))
        self.assertEqual(model.clamp(1000, 1022, 0, False), (1023, True))
        self.assertEqual(model.clamp(1000, 900, 0, False), (1023, True))
        self.assertEqual(model.clamp(0xFFFFFFF0, 7, 0, False), (7, False))

    def test_spacing(self):
        self.assertEqual(model.clamp(1000, 1030, 1026, True), (1030, False))
        self.assertEqual(model.clamp(1000, 1029, 1026, True), (1030, True))
        self.assertEqual(model.clamp(1000, 1030, 1026, False), (1030, False))

    def test_far_start_needs_expiry(self):
        now = 5000
        prev = now - 50
        fire_time = now + 2 ** 31 - 10
        self.assertEqual(model.clamp(now, fire_time, prev, True), (prev + 4, True))
        self.assertEqual(model.clamp(now, fire_time, prev, False), (fire_time, False))


def small_setup():
    setup = []
    for sample in range(16):
        setup.append((4 * sample, (sample * 301) << 16 | (1000 + sample * 977)))
    for index, length in ((0, 4), (1, 6)):
        descriptor = Descriptor(amplitude=0x7FFF, env_start=0, env_length=length,
                                mark_i=1, mark_q=1)
        for word, data in enumerate(descriptor.words()):
            setup.append((model.TABLE_BASE + 16 * index + 4 * word, data))
    return setup


def marked_edges(result):
    return [edge for edge, word in enumerate(result.expect) if word >> 56]


class Channel(unittest.TestCase):
    base = 0x40000000

    def run_case(self, entries, end=200):
        timed = [(0, OP_SYNC, self.base, 0)] + entries + [(end, OP_END, 0, 0)]
        return model.run(small_setup(), timed)

    def test_first_pair_at_start(self):
        result = self.run_case([(10, OP_FIRE, 0, self.base + 10 + MIN_LEAD)])
        self.assertEqual(marked_edges(result), [33, 34, 35, 36])
        self.assertEqual(result.fires[0]["env_release"], 33 - 8)
        self.assertEqual(result.fires[0]["car_release"], 33 - 18)
        self.assertEqual(result.fires[0]["gate_release"], 33 - 3)

    def test_pair_order(self):
        result = self.run_case([(10, OP_FIRE, 0, self.base + 40)])
        word = result.expect[40]
        even_i = model.wrap(word, 14)
        odd_i = model.wrap(word >> 14, 14)
        carrier = model.cordic(0x7FFF, 0)
        self.assertEqual(even_i, model.round_saturate(1000 * carrier[0]))
        odd_carrier = model.step_multiply(carrier, 32767, 0)
        odd = model.mix((1977, 301), odd_carrier)
        self.assertEqual(odd_i, model.round_saturate(odd[0]))

    def test_truncation(self):
        result = self.run_case([(10, OP_FIRE, 1, self.base + 40),
                                (11, OP_FIRE, 0, self.base + 42)])
        self.assertEqual(marked_edges(result), list(range(40, 48)))
        self.assertTrue(result.fires[1]["late"])
        self.assertEqual(result.fires[1]["start"], self.base + 44)

    def test_idle_far_start(self):
        far = (self.base + 150 + 2 ** 31 - 10) & model.MASK32
        result = self.run_case([(10, OP_FIRE, 0, self.base + 40), (150, OP_FIRE, 1, far)])
        self.assertFalse(result.fires[1]["late"])
        self.assertEqual(marked_edges(result), [40, 41, 42, 43])
        self.assertEqual(result.status[-1] & model.STATUS_LATE, 0)

    def test_sync_after_fire(self):
        for distance in range(1, 6):
            new_time = self.base + 1000
            result = self.run_case([(20, OP_FIRE, 0, self.base + 60),
                                    (20 + distance, OP_SYNC, new_time, 0),
                                    (20 + distance, OP_FIRE, 1, new_time + 30)])
            self.assertEqual(result.fires[0]["fate"], "flushed", distance)
            self.assertEqual(marked_edges(result), list(range(50 + distance, 56 + distance)))

    def test_backward_sync_clears_prev(self):
        result = self.run_case([(10, OP_FIRE, 0, self.base + 200),
                                (30, OP_SYNC, self.base - 270, 0),
                                (40, OP_FIRE, 1, self.base + 198)], end=600)
        self.assertFalse(result.fires[1]["late"])
        self.assertEqual(marked_edges(result), list(range(498, 504)))

    def test_sync_same_keeps_pulse(self):
        result = self.run_case([(10, OP_FIRE, 0, self.base + 40),
                                (38, OP_SYNC, self.base + 38, 0)])
        self.assertEqual(marked_edges(result), [40, 41, 42, 43])
        self.assertTrue(result.status[-1] & model.STATUS_SYNC_SAME)
        self.assertEqual(result.status[37] & model.STATUS_SYNC_SAME, 0)

    def test_sync_ends_pulse(self):
        result = self.run_case([(10, OP_FIRE, 1, self.base + 40),
                                (41, OP_SYNC, self.base + 41 + 8, 0)])
        self.assertEqual(marked_edges(result), [40, 41, 42, 43])


if __name__ == "__main__":
    unittest.main()
