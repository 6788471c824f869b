"""Self-checks of the reference model."""

import math
import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import meander_model as model  # noqa: E402

# Tolerances against floating point, in LSB
FFT_TOLERANCE = 4.0
MAGNITUDE_TOLERANCE = 3.0
UNWRAP_TOLERANCE = 16


def phase_tolerance(modulus):
    # The angle table alone is worth about 4 LSB, and truncation in the shifts grows as the vector shrinks.
    return 4.0 + 16000.0 / modulus


def literal_fft(real, imag):
    """Loop-by-loop transform, kept apart from the array form in the model."""
    x = [[r, i] for r, i in zip(real, imag)]
    saturations = 0
    for stage in range(1, 10):
        span = 512 >> (stage - 1)
        half = span // 2
        for base in range(0, 512, span):
            for n in range(half):
                a = x[base + n]
                b = x[base + n + half]
                if stage % 2 == 0 and base & span:
                    t = (b[1], -b[0])
                else:
                    t = (b[0], b[1])
                x[base + n] = [(a[0] + t[0]) >> 1, (a[1] + t[1]) >> 1]
                x[base + n + half] = [(a[0] - t[0]) >> 1, (a[1] - t[1]) >> 1]

        if stage % 2 == 0:
            size = 2 * span
            quarter = size // 4
            for base in range(0, 512, size):
                for q, rate in enumerate((0, 2, 1, 3)):
                    for n in range(quarter):
                        w_real, w_imag = model.twiddle(size, n * rate)
                        x_real, x_imag = x[base + q * quarter + n]
                        y = [(x_real * w_real - x_imag * w_imag + 8192) >> 14,
                             (x_real * w_imag + x_imag * w_real + 8192) >> 14]
                        for part in range(2):
                            if not -32768 <= y[part] <= 32767:
                                saturations += 1
                                y[part] = min(max(y[part], -32768), 32767)
                        x[base + q * quarter + n] = y
    return [v[0] for v in x], [v[1] for v in x], saturations


def tone(bin_number, amplitude, phase=0.0, length=512, offset=0):
    n = np.arange(offset, offset + length)
    return np.round(amplitude * np.cos(2 * np.pi * bin_number * n / 512 + phase)).astype(np.int64)


def phase_field(word):
    return word >> 14


def flat_window():
    return [65535] * 256


def hann_window():
    return [int(round(65535 * 0.5 * (1 - math.cos(2 * math.pi * (i + 0.5) / 512)))) for i in range(256)]


class BitReversal(unittest.TestCase):

    def test_involution_and_permutation(self):
        self.assertEqual(sorted(model.bitrev9(p) for p in range(512)), list(range(512)))
        self.assertEqual(sorted(model.bitrev8(a) for a in range(256)), list(range(256)))
        for p in range(512):
            self.assertEqual(model.bitrev9(model.bitrev9(p)), p)

    def test_even_positions_hold_positive_bins(self):
        for a in range(256):
            self.assertEqual(model.bitrev9(2 * a), model.bitrev8(a))
        for p in range(512):
            self.assertEqual(model.bitrev9(p) < 256, p % 2 == 0)

    def test_arrival_order(self):
        order = [model.bitrev8(a) for a in range(256)]
        self.assertEqual(order[:3], [0, 128, 64])
        self.assertEqual(order[-1], 255)


class Window(unittest.TestCase):

    def test_corners(self):
        self.assertEqual(model.window_sample(32767, 65535), 32767)
        self.assertEqual(model.window_sample(-32768, 65535), -32767)
        self.assertEqual(model.window_sample(-32768, 0), 0)
        self.assertEqual(model.window_sample(12345, 32768), 6173)

    def test_rounding_at_half(self):
        self.assertEqual(model.window_sample(1, 32768), 1)
        self.assertEqual(model.window_sample(-1, 32768), 0)
        self.assertEqual(model.window_sample(3, 32768), 2)
        self.assertEqual(model.window_sample(-3, 32768), -1)

    def test_result_fits(self):
        rng = random.Random(1)
        for _ in range(2000):
            value = model.window_sample(rng.randint(-32768, 32767), rng.randint(0, 65535))
            self.assertTrue(-32768 <= value <= 32767)

    def test_address(self):
        self.assertEqual([model.window_address(i) for i in (0, 255, 256, 511)], [0, 255, 255, 0])


class Twiddle(unittest.TestCase):

    def test_known_values(self):
        self.assertEqual(model.twiddle(512, 0), (16384, 0))
        self.assertEqual(model.twiddle(512, 128), (0, -16384))
        self.assertEqual(model.twiddle(512, 256), (-16384, 0))
        self.assertEqual(model.twiddle(8, 1), (11585, -11585))
        self.assertEqual(model.twiddle(8, 3), (-11585, -11585))

    def test_no_value_near_a_rounding_tie(self):
        for size in model.TWIDDLE_SIZES:
            for index in range(size):
                angle = 2 * math.pi * index / size
                for value in (16384 * math.cos(angle), 16384 * math.sin(angle)):
                    fraction = abs(value) % 1.0
                    self.assertGreater(abs(fraction - 0.5), 1e-6)

    def test_multiplier_saturates(self):
        self.assertEqual(model.twiddle_multiply(-32768, 0, 0, -16384), (0, 32767))
        self.assertEqual(model.twiddle_multiply(-32768, 0, 16384, 0), (-32768, 0))


class Transform(unittest.TestCase):

    def compare_with_numpy(self, real, imag):
        out_real, out_imag = model.fft512(list(real), list(imag))
        expected = np.fft.fft(np.array(real) + 1j * np.array(imag)) / 512
        for p in range(512):
            k = model.bitrev9(p)
            self.assertLessEqual(abs(out_real[p] - expected[k].real), FFT_TOLERANCE, f"position {p}")
            self.assertLessEqual(abs(out_imag[p] - expected[k].imag), FFT_TOLERANCE, f"position {p}")
        return out_real, out_imag

    def test_tones_against_numpy(self):
        for bin_number, phase in ((1, 0.0), (37, 0.3), (128, 1.1), (200, -2.0), (255, 0.7)):
            self.compare_with_numpy(tone(bin_number, 30000, phase), [0] * 512)

    def test_random_against_numpy(self):
        rng = np.random.default_rng(3)
        for _ in range(20):
            self.compare_with_numpy(rng.integers(-32768, 32768, 512), [0] * 512)
            self.compare_with_numpy(rng.integers(-16384, 16384, 512), rng.integers(-16384, 16384, 512))

    def test_tone_lands_on_even_position(self):
        out_real, out_imag = model.fft512(tone(37, 20000).tolist(), [0] * 512)
        power = [out_real[p] ** 2 + out_imag[p] ** 2 for p in range(512)]
        even = max(range(0, 512, 2), key=lambda p: power[p])
        odd = max(range(1, 512, 2), key=lambda p: power[p])
        self.assertEqual(model.bitrev9(even), 37)
        self.assertEqual(model.bitrev9(odd), 512 - 37)
        self.assertAlmostEqual(out_real[even], 10000, delta=FFT_TOLERANCE)

    def test_array_form_matches_loops(self):
        rng = np.random.default_rng(4)
        frames = [
            (rng.integers(-32768, 32768, 512).tolist(), [0] * 512),
            (rng.integers(-32768, 32768, 512).tolist(), rng.integers(-32768, 32768, 512).tolist()),
            ([-32768] * 512, [-32768] * 512),
        ]
        for real, imag in frames:
            loop_real, loop_imag, _ = literal_fft(real, imag)
            self.assertEqual(model.fft512(real, imag), (loop_real, loop_imag))

    def test_square_waves_saturate(self):
        for period in (256, 64, 16, 4):
            square = [-32768 if n % period < period // 2 else 32767 for n in range(512)]
            loop_real, loop_imag, saturations = literal_fft(square, [0] * 512)
            self.assertEqual(model.fft512(square, [0] * 512), (loop_real, loop_imag))
            self.assertEqual(saturations, 1, f"period {period}")

    def test_rejects_wide_input(self):
        with self.assertRaises(ValueError):
            model.fft512([32768] + [0] * 511, [0] * 512)


class Cordic(unittest.TestCase):

    def test_angle_table(self):
        for i, angle in enumerate(model.CORDIC_ANGLES):
            self.assertEqual(angle, int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)))

    def test_phase_and_magnitude(self):
        rng = random.Random(5)
        for _ in range(5000):
            radius = math.exp(rng.uniform(math.log(256), math.log(46000)))
            angle = rng.uniform(0, 2 * math.pi)
            real = min(max(round(radius * math.cos(angle)), -32768), 32767)
            imag = min(max(round(radius * math.sin(angle)), -32768), 32767)
            modulus = math.hypot(real, imag)
            phase, magnitude = model.cordic(real, imag)
            expected = math.atan2(imag, real) * 65536 / (2 * math.pi)
            error = (phase - expected + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), phase_tolerance(modulus), (real, imag))
            self.assertLessEqual(abs(magnitude - 0.8234 * modulus), MAGNITUDE_TOLERANCE, (real, imag))

    def test_axes(self):
        for (real, imag), expected in (((20000, 0), 0), ((0, 20000), 16384),
                                       ((-20000, 0), 32768), ((0, -20000), 49152)):
            phase, magnitude = model.cordic(real, imag)
            self.assertLessEqual(abs((phase - expected + 32768) % 65536 - 32768), phase_tolerance(20000))
            self.assertAlmostEqual(magnitude, 0.8234 * 20000, delta=MAGNITUDE_TOLERANCE)

    def test_corners_fit(self):
        for real in (-32768, 32767):
            for imag in (-32768, 32767):
                phase, magnitude = model.cordic(real, imag)
                self.assertTrue(0 <= phase < 65536)
                self.assertTrue(0 <= magnitude < 65536)
        self.assertEqual(model.cordic(0, 0)[1], 0)

    def test_arrays_match_scalar(self):
        rng = np.random.default_rng(6)
        real = rng.integers(-32768, 32768, 3000)
        imag = rng.integers(-32768, 32768, 3000)
        real[:4] = (-32768, 0, -1, 32767)
        imag[:4] = (-32768, 0, 0, -32768)
        phases, magnitudes = model.cordic_arrays(real, imag)
        for index in range(real.size):
            self.assertEqual(model.cordic(int(real[index]), int(imag[index])),
                             (int(phases[index]), int(magnitudes[index])))


class Unwrap(unittest.TestCase):

    def test_crossing_pi_upwards(self):
        unwrapped = 0
        for n in range(1, 21):
            unwrapped = model.unwrap_step(unwrapped, model.signed16(7000 * n))
            self.assertEqual(unwrapped, 7000 * n)

    def test_crossing_pi_downwards(self):
        unwrapped = 0
        for n in range(1, 21):
            unwrapped = model.unwrap_step(unwrapped, model.signed16(-7000 * n))
            self.assertEqual(unwrapped, (-7000 * n) & 0xFFFFFFFF)

    def test_wraps_at_32_bits(self):
        self.assertEqual(model.unwrap_step(0x7FFFFFF0, 0x0020), 0x80000020)
        self.assertEqual(model.unwrap_step(0xFFFFFFF0, 0x0010), 0x00000010)

    def test_sweeps_with_growing_difference(self):
        block = model.Meander()
        block.set_window(0, flat_window())
        block.set_window(1, flat_window())
        increment = 6000
        phase = 0.0
        for n in range(12):
            phase += 2 * math.pi * increment * n / 65536
            results = block.sweep(tone(37, 16000, phase, length=4096).tolist())
            self.assertEqual(len(results), 15)
            for result in results:
                a = model.bitrev8(37)
                word = result["words"][a]
                self.assertEqual(word & 0xFF, 37)
                self.assertEqual(word >> 8 & 0xF, result["subsweep"])
                if n == 0:
                    self.assertEqual(word >> 12 & 1, 1)
                    self.assertEqual(phase_field(word), 0)
                else:
                    expected = (increment * n) & 0x3FFFF
                    error = (phase_field(word) - expected + 0x20000) % 0x40000 - 0x20000
                    self.assertLessEqual(abs(error), UNWRAP_TOLERANCE, (n, result["subsweep"]))
        self.assertGreater(increment * 11, 65536)


class ReferenceValid(unittest.TestCase):

    def new_block(self, num_engines=2):
        block = model.Meander(num_engines)
        for engine in range(num_engines):
            block.set_window(engine, hann_window())
        return block

    def sweep_samples(self, length, seed=7):
        rng = np.random.default_rng(seed)
        return rng.integers(-20000, 20000, length).tolist()

    def test_first_sweep(self):
        block = self.new_block()
        results = block.sweep(self.sweep_samples(4096))
        self.assertEqual([r["subsweep"] for r in results], list(range(15)))
        self.assertEqual([r["engine"] for r in results], [j % 2 for j in range(15)])
        for result in results:
            self.assertFalse(result["reference_valid"])
            for a, word in enumerate(result["words"]):
                self.assertEqual(word >> 12 & 1, 1)
                self.assertEqual(phase_field(word), 0)
                self.assertEqual(word & 0xFF, model.bitrev8(a))
        self.assertEqual(block.reference_valid_bits(), 0x7FFF)
        for result in block.sweep(self.sweep_samples(4096, seed=8)):
            self.assertTrue(result["reference_valid"])
            self.assertTrue(all(word >> 12 & 1 == 0 for word in result["words"]))

    def test_short_first_sweep(self):
        block = self.new_block()
        results = block.sweep(self.sweep_samples(2000))
        self.assertEqual([r["subsweep"] for r in results], [0, 1, 2, 3, 4, 5])
        self.assertEqual(block.reference_valid_bits(), 0x003F)
        results = block.sweep(self.sweep_samples(4096))
        self.assertEqual([r["reference_valid"] for r in results], [j < 6 for j in range(15)])
        self.assertEqual(block.reference_valid_bits(), 0x7FFF)

    def test_sweep_too_short_for_any_frame(self):
        block = self.new_block()
        self.assertEqual(block.sweep(self.sweep_samples(511)), [])
        self.assertEqual(block.reference_valid_bits(), 0)

    def test_long_sweep_drops_extra_samples(self):
        samples = self.sweep_samples(5000)
        long_results = self.new_block().sweep(samples)
        normal_results = self.new_block().sweep(samples[:4096])
        self.assertEqual([r["words"] for r in long_results], [r["words"] for r in normal_results])

    def test_one_engine(self):
        block = self.new_block(num_engines=1)
        results = block.sweep(self.sweep_samples(4096))
        self.assertEqual([r["subsweep"] for r in results], list(range(0, 15, 2)))
        self.assertEqual(block.reference_valid_bits(), 0x5555)

    def test_enable_clears(self):
        block = self.new_block()
        block.sweep(self.sweep_samples(4096))
        block.enable()
        self.assertEqual(block.reference_valid_bits(), 0)
        self.assertFalse(any(r["reference_valid"] for r in block.sweep(self.sweep_samples(4096))))


class Fading(unittest.TestCase):

    def run_sweeps(self, revision, floors):
        block = model.Meander(revision=revision)
        block.set_window(0, hann_window())
        block.set_window(1, hann_window())
        outputs = []
        for n, floor in enumerate(floors):
            block.set_fade_floor(floor)
            outputs.append(block.sweep(tone(37, 16000, 0.4 * n * n, length=4096).tolist()))
        return outputs

    def test_floor_zero_fades_nothing(self):
        for result in self.run_sweeps(0, [0])[0]:
            self.assertFalse(any(result["faded"]))

    def test_floor_compare(self):
        result = self.run_sweeps(0, [100])[0][0]
        for a in range(256):
            self.assertEqual(result["faded"][a], result["magnitudes"][a] < 100)
            self.assertEqual(result["words"][a] >> 13 & 1, int(result["faded"][a]))
        self.assertFalse(result["faded"][model.bitrev8(37)])
        self.assertTrue(any(result["faded"]))

    def test_base_revision_uses_faded_bins(self):
        outputs = self.run_sweeps(0, [0, 0, 65535])
        for before, after in zip(outputs[1], outputs[2]):
            self.assertTrue(all(after["faded"]))
            self.assertNotEqual([w >> 14 for w in before["words"]], [w >> 14 for w in after["words"]])

    def test_late_change_holds_faded_bins(self):
        held = self.run_sweeps(1, [0, 0, 65535, 0])
        last = [w >> 14 for w in held[1][-1]["words"]]
        for faded in held[2]:
            self.assertEqual([w >> 14 for w in faded["words"]], last)
            self.assertIsNotNone(faded["differences"][model.bitrev8(37)])
        skipped = self.run_sweeps(0, [0, 0, 0, 0])
        for held_result, result in zip(held[3], skipped[3]):
            a = model.bitrev8(37)
            expected = (result["phases"][a] - skipped[1][result["subsweep"]]["phases"][a]) & 0xFFFF
            self.assertEqual(held_result["differences"][a] & 0xFFFF, expected)

    def test_missing_reference_beats_late_change(self):
        for result in self.run_sweeps(1, [65535])[0]:
            self.assertTrue(all(result["faded"]))
            self.assertTrue(all(phase_field(word) == 0 and word >> 12 & 1 for word in result["words"]))


class OutputWord(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(model.output_word(0x12345678, True, False, 9, 0xA5), 0x159E29A5)
        self.assertEqual(model.output_word(0x0003FFFF, False, False, 14, 255), 0xFFFFCEFF)
        self.assertEqual(model.output_word(0xFFFFFFFF, False, True, 0, 0), 0x00001000)
        self.assertEqual(model.output_word(0, True, True, 1, 128), 0x00003180)


if __name__ == "__main__":
    unittest.main()
