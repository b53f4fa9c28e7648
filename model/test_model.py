# ============================================================================
# test_model.py  unit tests of the Ektara-EC reference model
# ============================================================================
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ektara_block as block  # noqa: E402
import ektara_model as arith  # noqa: E402
from line_driver import LineDriver, adapt, qam_points, symbol_pool  # noqa: E402

FFT_SCALE = 32
FFT_RMS_LIMIT = 8.0
FFT_PEAK_LIMIT = 80.0

# converging step ranges at the hard drive, kernel index 0, 1, 2 for kernels 1, 3, 5
CONVERGING = {0: range(0, 8), 1: range(0, 5), 2: range(0, 4)}
STALLED = range(11, 16)


# ----------------------------------------------------------------------------
# Scalar transcription of the transform
# ----------------------------------------------------------------------------


def scalar_twiddle(a, e):
    e %= 1024
    if e == 0:
        return a
    if e == 256:
        return arith.sat16(a[1]), arith.sat16(-a[0])
    quadrant, r = divmod(e, 256)
    q = [int(v) for v in arith.QUARTER]
    cosine, sine = [(q[256 - r], q[r]), (-q[r], q[256 - r]), (-q[256 - r], -q[r]), (q[r], -q[256 - r])][quadrant]
    product = arith.cm(a, (cosine, -sine))
    return arith.sat16(arith.rnd(product[0], 15)), arith.sat16(arith.rnd(product[1], 15))


def scalar_fft32(x, first_pass):
    scale = (lambda a: arith.sat16(arith.rnd(a, 1))) if first_pass else arith.sat16
    x = list(x)
    for span in (16, 8, 4, 2, 1):
        for base in range(0, 32, 2 * span):
            for i in range(span):
                u = x[base + i]
                v = x[base + i + span]
                x[base + i] = (scale(u[0] + v[0]), scale(u[1] + v[1]))
                x[base + i + span] = scalar_twiddle((scale(u[0] - v[0]), scale(u[1] - v[1])), 32 * (16 * i // span))
    natural = [None] * 32
    for q in range(32):
        natural[int(arith.BITREV5[q])] = x[q]
    return natural


def scalar_fft1024(z):
    memory = [None] * 1024
    for n2 in range(32):
        column = scalar_fft32([z[32 * n1 + n2] for n1 in range(32)], True)
        for k1 in range(32):
            memory[32 * k1 + n2] = scalar_twiddle(column[k1], n2 * k1)
    spectrum = [None] * 1024
    for k1 in range(32):
        row = scalar_fft32([memory[32 * k1 + n2] for n2 in range(32)], False)
        for k2 in range(32):
            spectrum[arith.bin_address(k1 + 32 * k2)] = row[k2]
    return [spectrum[arith.bin_address(k)] for k in range(1024)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


class Arithmetic(unittest.TestCase):

    def test_operators(self):
        self.assertEqual(arith.rnd(3, 1), 2)
        self.assertEqual(arith.rnd(-3, 1), -1)
        self.assertEqual(arith.sat16(40000), 32767)
        self.assertEqual(arith.sat16(-40000), -32768)
        self.assertEqual(arith.unpack(arith.pack((-2, 32767))), (-2, 32767))

    def test_coefficients(self):
        self.assertEqual(int(arith.TAPS.sum()), 32766)
        self.assertTrue(np.array_equal(arith.TAPS, arith.TAPS[::-1]))

    def test_quarter_wave(self):
        self.assertEqual(int(arith.QUARTER[0]), 0)
        self.assertEqual(int(arith.QUARTER[128]), 23170)
        self.assertEqual(int(arith.QUARTER[256]), 32767)
        cosine, sine = arith.twiddle_components(np.arange(1024))
        angle = 2 * np.pi * np.arange(1024) / 1024
        self.assertLessEqual(np.abs(cosine - 32767 * np.cos(angle)).max(), 0.5 + 1e-9)
        self.assertLessEqual(np.abs(sine - 32767 * np.sin(angle)).max(), 0.5 + 1e-9)

    def test_clip_and_powers(self):
        xc, x3, x5 = arith.clip_and_powers(np.array([-32768, -20000, 0, 16384, 32767]), 30000)
        self.assertEqual(list(xc), [-30000, -20000, 0, 16384, 30000])
        self.assertEqual(int(x3[3]), 4096)
        self.assertEqual(int(x5[3]), 1024)
        _, x3, x5 = arith.clip_and_powers(np.array([32767, -32768]), 0)
        self.assertEqual(list(x3) + list(x5), [0, 0, 0, 0])

    def test_decimator_phase(self):
        samples = np.zeros(arith.SAMPLES, dtype=np.int64)
        samples[4 * 10 + 3] = 32767
        (y3, _), _ = arith.front_end(samples, 0x7FFF, np.zeros(arith.TAIL, dtype=np.int64))
        expected = arith.rnd(arith.TAPS[:4 * 8:4] * 32765, 15)
        self.assertEqual(list(y3[10:18]), list(expected))

    def test_fft_bit_exact_against_scalar_loops(self):
        rng = np.random.default_rng(11)
        for level in (300, 32768):
            re = rng.integers(-level, level, 1024)
            im = rng.integers(-level, level, 1024)
            vector = arith.fft1024((re, im))
            scalar = scalar_fft1024([(int(a), int(b)) for a, b in zip(re, im)])
            self.assertEqual([(int(a), int(b)) for a, b in zip(*vector)], scalar)

    def test_fft_matches_dft(self):
        rng = np.random.default_rng(12)
        for level in (1000, 6000):
            re = rng.integers(-level, level, 1024)
            im = rng.integers(-level, level, 1024)
            spectrum = arith.fft1024((re, im))
            difference = (spectrum[0] + 1j * spectrum[1]) - np.fft.fft(re + 1j * im) / FFT_SCALE
            self.assertLess(np.sqrt(np.mean(np.abs(difference) ** 2)), FFT_RMS_LIMIT)
            self.assertLess(np.abs(difference).max(), FFT_PEAK_LIMIT)

    def test_basis_split_recovers_pair(self):
        rng = np.random.default_rng(13)
        y3 = rng.integers(-4000, 4000, 1024)
        y5 = rng.integers(-4000, 4000, 1024)
        x3, x5 = arith.basis_split(arith.fft1024((y3, y5)))
        for basis, sequence in ((x3, y3), (x5, y5)):
            expected = np.fft.fft(sequence)[:arith.TONES] / FFT_SCALE
            difference = (basis[0] + 1j * basis[1]) - expected
            self.assertLess(np.sqrt(np.mean(np.abs(difference) ** 2)), FFT_RMS_LIMIT)

    def test_cancel_and_update(self):
        h = [(1000, -2000), (0, 0), (32767, 32767)]
        b = [(16384, 0), (5, 5), (-1, 0)]
        cancelled = arith.cancel((100, 100), h, b)
        self.assertEqual(cancelled, (-399, 1101))
        self.assertEqual(arith.update((32767, 0), (32767, 0), (32767, 0), 0), (32767, 0))
        self.assertEqual(arith.update((0, 0), (-16384, 0), (16384, 0), 1), (-4096, 0))

    def test_cycle_budget(self):
        self.assertEqual(block.cycle_budget(4)["line"], 2912)
        self.assertEqual(block.cycle_budget(2)["line"], 3680)
        self.assertLess(block.cycle_budget(2)["symbol"], block.SYMBOL_CYCLES)
        self.assertGreater(block.cycle_budget(2)["overlap_slack"], 0)
        with self.assertRaises(ValueError):
            block.cycle_budget(3)


# ----------------------------------------------------------------------------
# Block rules
# ----------------------------------------------------------------------------


class BlockRules(unittest.TestCase):

    def start_line(self, model, line, beats=arith.BEATS, last=True):
        for b in range(beats):
            model.sample(line, 0, int(last and b == beats - 1))

    def test_samples_after_reset_and_framing(self):
        model = block.Block()
        model.sample(0, 0, 0)
        model.sample(0, 0, 1)
        self.start_line(model, 3, beats=700)
        self.start_line(model, 4, last=False)
        model.sample(0, 0, 0)
        model.sample(0, 0, 1)
        self.assertEqual(model.counters[block.SAMPLE_DROPPED], 4)
        self.assertEqual(model.counters[block.SAMPLE_FRAMING], 2)
        self.assertEqual([r.line for r in model.in_process], [3, 4])

    def test_tone_rules_and_pass_end(self):
        model = block.Block()
        model.sample(0, 0, 1)
        self.start_line(model, 2)
        self.start_line(model, 5, beats=arith.HEAD, last=False)
        model.transmit(block.KIND_TONE, 6, 0, 0)
        model.receive(6, 0, 0)
        model.transmit(block.KIND_TONE, 2, 0, 0)
        model.transmit(block.KIND_TONE, 2, 1, 0)
        model.receive(2, 1, 0x00010001)
        model.timeout(block.TIMEOUT)
        counters = model.counters
        self.assertEqual(counters[block.TONE_DROPPED], 1)
        self.assertEqual(counters[block.TONE_PASSED], 1)
        self.assertEqual(counters[block.TONE_UNANSWERED], 1)
        self.assertEqual(counters[block.PASS_ENDED], 1)
        self.assertEqual(counters[block.LINES_DONE], 1)
        self.assertEqual(counters[block.ERR_MATCHED], 1)

    def test_configuration_at_line_start(self):
        model = block.Block()
        model.sample(0, 0, 1)
        model.sample(1, 0, 0)
        model.transmit(block.KIND_WRITE, 0, block.STEP, 0x13)
        model.transmit(block.KIND_WRITE, 0, block.FREEZE, 0x1FF)
        model.transmit(block.KIND_REGISTER, 4, block.STEP, 0)
        model.transmit(block.KIND_REGISTER, 4, block.FREEZE, 0)
        self.assertEqual(model.in_process[0].step, 8)
        self.assertEqual(model.in_process[0].frozen, 0)
        self.assertEqual(model.reads, [(3, 4, 0, 3), (3, 4, 2, 0xFF)])


# ----------------------------------------------------------------------------
# Kernel mask
# ----------------------------------------------------------------------------


def line_symbol(seed, zero=False):
    """Samples and tones of one line's symbol, all zero for a zero symbol."""
    driver = LineDriver(seed, rms=9000)
    x1 = qam_points(driver.rng, arith.TONES, driver.tone_amplitude)
    if zero:
        x1 = (np.zeros(arith.TONES, dtype=np.int64), np.zeros(arith.TONES, dtype=np.int64))
        return np.zeros(arith.SAMPLES, dtype=np.int64), x1
    return driver.samples(x1), x1


class KernelMask(unittest.TestCase):

    def run_line(self, model, line, samples, x1, tones=range(8), received=0x12340567, decision=0x00100010):
        beats = arith.samples_to_beats(samples)
        for b, data in enumerate(beats):
            model.sample(line, int(data), int(b == arith.BEATS - 1))
        words = arith.pack_array(x1)
        for tone in tones:
            model.transmit(block.KIND_TONE, line, tone, int(words[tone]))
            model.receive(line, tone, received, decision=decision)
        model.settle()

    def coefficients(self, model, line, tones=range(8)):
        return [[(int(model.coefficients[(k, line)][0][t]), int(model.coefficients[(k, line)][1][t]))
                 for t in tones] for k in arith.KERNELS]

    def masked_block(self, mask, frozen_lines=0):
        model = block.Block(lanes=2)
        model.transmit(block.KIND_WRITE, 0, block.STEP, 1)
        model.transmit(block.KIND_WRITE, 0, block.KERNEL_FREEZE, mask)
        model.transmit(block.KIND_WRITE, 0, block.FREEZE, frozen_lines)
        model.sample(0, 0, 1)
        return model

    def test_register_and_build(self):
        model = block.Block(lanes=2)
        for value in (0x5, 0xFFFFFFFF, 0x2):
            model.transmit(block.KIND_WRITE, 0, block.KERNEL_FREEZE, value)
            model.transmit(block.KIND_REGISTER, 1, block.KERNEL_FREEZE, 0)
        model.transmit(block.KIND_REGISTER, 1, block.BUILD, 0)
        model.transmit(block.KIND_REGISTER, 1, block.STEP, 0)
        self.assertEqual([read[3] for read in model.reads], [0x5, 0x7, 0x2, 0x2102, 8])
        model.reset()
        model.transmit(block.KIND_REGISTER, 1, block.KERNEL_FREEZE, 0)
        self.assertEqual(model.reads[-1][3], 0)

        release = block.Block(lanes=2, revision=0)
        release.transmit(block.KIND_WRITE, 0, block.KERNEL_FREEZE, 0x7)
        release.transmit(block.KIND_REGISTER, 1, block.KERNEL_FREEZE, 0)
        release.transmit(block.KIND_REGISTER, 1, block.BUILD, 0)
        self.assertEqual([read[3] for read in release.reads], [0, 0x0102])

    def test_each_mask_leaves_its_kernels(self):
        samples, x1 = line_symbol(21)
        free = self.masked_block(0)
        self.run_line(free, 3, samples, x1)
        adapted = self.coefficients(free, 3)
        for k in range(3):
            self.assertTrue(any(value != (0, 0) for value in adapted[k]), f"kernel {arith.KERNELS[k]} idle")
        for mask in range(8):
            model = self.masked_block(mask)
            self.run_line(model, 3, samples, x1)
            result = self.coefficients(model, 3)
            for k in range(3):
                expected = [(0, 0)] * 8 if (mask >> k) & 1 else adapted[k]
                self.assertEqual(result[k], expected, f"mask {mask}, kernel {arith.KERNELS[k]}")
            frozen = 8 if mask == 7 else 0
            self.assertEqual(model.counters[block.ERR_FROZEN], frozen, f"mask {mask}")
            self.assertEqual(model.counters[block.ERR_MATCHED], 8 - frozen, f"mask {mask}")

    def test_mask_and_freeze_agree(self):
        samples, x1 = line_symbol(22)
        masked = self.masked_block(0x7)
        frozen = self.masked_block(0, frozen_lines=0x08)
        both = self.masked_block(0x1, frozen_lines=0x08)
        for model in (masked, frozen, both):
            self.run_line(model, 3, samples, x1)
        for model in (frozen, both):
            self.assertEqual(model.outputs, masked.outputs)
            self.assertEqual(model.counters, masked.counters)
        self.assertEqual(masked.counters[block.ERR_FROZEN], 8)
        self.assertEqual(masked.counters[block.ERR_MATCHED], 0)

    def test_zero_line_counts_as_matched(self):
        samples, x1 = line_symbol(23, zero=True)
        for mask, matched, frozen in ((0, 8, 0), (0x3, 8, 0), (0x6, 8, 0), (0x7, 0, 8)):
            model = self.masked_block(mask)
            self.run_line(model, 5, samples, x1)
            self.assertEqual(self.coefficients(model, 5), [[(0, 0)] * 8] * 3)
            self.assertEqual(model.counters[block.ERR_MATCHED], matched, f"mask {mask}")
            self.assertEqual(model.counters[block.ERR_FROZEN], frozen, f"mask {mask}")

    def test_mask_sampled_at_line_start(self):
        model = block.Block(lanes=2)
        model.sample(0, 0, 1)
        model.transmit(block.KIND_WRITE, 0, block.KERNEL_FREEZE, 0x3)
        model.sample(1, 0, 0)
        model.transmit(block.KIND_WRITE, 0, block.KERNEL_FREEZE, 0x4)
        for b in range(1, arith.BEATS):
            model.sample(1, 0, int(b == arith.BEATS - 1))
        model.sample(2, 0, 0)
        self.assertEqual([record.kernel_mask for record in model.in_process], [0x3, 0x4])

    def test_mask_zero_equals_release(self):
        outcomes = []
        for revision in (0, block.REVISION):
            model = block.Block(lanes=2, revision=revision)
            model.transmit(block.KIND_WRITE, 0, block.STEP, 2)
            model.transmit(block.KIND_WRITE, 0, block.FREEZE, 0x02)
            model.sample(0, 0, 1)
            for line, seed in ((1, 24), (3, 25)):
                samples, x1 = line_symbol(seed)
                self.run_line(model, line, samples, x1)
            for address in (block.STEP, block.FREEZE, block.BUILD, block.KERNEL_FREEZE):
                model.transmit(block.KIND_REGISTER, 0, address, 0)
            outcomes.append(model)
        release, revised = outcomes
        self.assertEqual(revised.outputs, release.outputs)
        self.assertEqual(revised.counters, release.counters)
        self.assertEqual(self.coefficients(revised, 3), self.coefficients(release, 3))
        self.assertEqual(revised.reads[:2], release.reads[:2])
        self.assertEqual(revised.reads[2][3], release.reads[2][3] | (block.REVISION << 12))
        self.assertEqual(revised.counters[block.ERR_FROZEN], 8)


# ----------------------------------------------------------------------------
# Cancellation on the synthetic line driver
# ----------------------------------------------------------------------------


def echo_gain_db(power, tail):
    return 10 * np.log10(power[:, -tail:].mean(axis=1) / power[:, :1].mean(axis=1))


class Cancellation(unittest.TestCase):

    def test_residual_echo_falls(self):
        driver = LineDriver(3, rms=6500)
        pool = symbol_pool(driver, 16)
        power = adapt(driver, pool, (0, 1, 2), [2], 3000)[0]
        early, middle, late = power[:10].mean(), power[200:400].mean(), power[-300:].mean()
        sys.stderr.write(f"\nresidual echo at step 2 against symbols 0-9: {10 * np.log10(middle / early):.1f} dB "
                         f"at symbols 200-399, {10 * np.log10(late / early):.1f} dB at 2700-2999\n")
        self.assertGreater(early, 10 * middle)
        self.assertGreater(middle, 1.5 * late)

    def test_every_kernel_converges(self):
        driver = LineDriver(3, rms=9000)
        pool = symbol_pool(driver, 16)
        for kernel, converging in CONVERGING.items():
            gain = echo_gain_db(adapt(driver, pool, (kernel,), range(16), 6000), 300)
            sys.stderr.write(f"kernel {arith.KERNELS[kernel]}: " + " ".join(f"{g:.1f}" for g in gain) + "\n")
            for step in converging:
                self.assertLess(gain[step], -10.0, f"kernel {arith.KERNELS[kernel]} step {step}")
            for step in STALLED:
                self.assertGreater(gain[step], -3.0, f"kernel {arith.KERNELS[kernel]} step {step}")


if __name__ == "__main__":
    unittest.main()
