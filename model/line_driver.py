# ============================================================================
# line_driver.py  synthetic line driver, echo paths and far end
# ============================================================================
import numpy as np

import ektara_model as arith


def qam_points(rng, count, amplitude, order=4):
    levels = int(round(np.sqrt(order)))
    grid = (2 * np.arange(levels) - (levels - 1)) / (levels - 1)
    re = rng.choice(grid, count)
    im = rng.choice(grid, count)
    return np.round(amplitude * re).astype(np.int64), np.round(amplitude * im).astype(np.int64)


def echo_path(rng, magnitude):
    """Smooth per-tone path: a gain with a delay and a gentle slope, in Q1.15."""
    tones = np.arange(arith.TONES)
    delay = rng.uniform(4.0, 40.0)
    slope = rng.uniform(0.6, 1.0)
    phase = rng.uniform(0, 2 * np.pi)
    gain = magnitude * (slope + (1 - slope) * np.cos(np.pi * tones / arith.TONES))
    path = gain * np.exp(1j * (phase - 2 * np.pi * tones * delay / arith.POINTS))
    return np.round(32767 * path.real).astype(np.int64), np.round(32767 * path.imag).astype(np.int64)


class LineDriver:
    """Transmit tones, the samples made from them and the echo they return."""

    def __init__(self, seed, rms=6500, tone_amplitude=6000, far_amplitude=2000, noise=6,
                 gains=(0.30, 0.45, 0.45), order=4):
        self.rng = np.random.default_rng(seed)
        self.rms = rms
        self.tone_amplitude = tone_amplitude
        self.far_amplitude = far_amplitude
        self.noise = noise
        self.order = order
        self.paths = {line: [echo_path(self.rng, g) for g in gains] for line in range(arith.LINES)}
        self.tails = {line: np.zeros(arith.TAIL, dtype=np.int64) for line in range(arith.LINES)}

    def samples(self, x1):
        # 4x oversampled IFFT of the tones; tone t sits at t/4,096 of the sample rate
        spectrum = np.zeros(arith.SAMPLES, dtype=complex)
        spectrum[1:arith.TONES] = x1[0][1:] + 1j * x1[1][1:]
        wave = np.fft.ifft(spectrum).real
        wave *= self.rms / np.sqrt(np.mean(wave ** 2))
        return np.clip(np.round(wave), -32768, 32767).astype(np.int64)

    def symbol(self, line, clip=0x7FFF, x1=None, samples=None):
        if x1 is None:
            x1 = qam_points(self.rng, arith.TONES, self.tone_amplitude, self.order)
        if samples is None:
            samples = self.samples(x1)
        x3, x5, self.tails[line] = arith.line_bases(samples, clip, self.tails[line])
        g1, g3, g5 = self.paths[line]
        echo_re = 0
        echo_im = 0
        for path, basis in ((g1, x1), (g3, x3), (g5, x5)):
            re, im = arith.cm(path, basis)
            echo_re = echo_re + re
            echo_im = echo_im + im
        far = qam_points(self.rng, arith.TONES, self.far_amplitude)
        noise = np.round(self.rng.normal(0, self.noise, (2, arith.TONES))).astype(np.int64)
        received = (arith.sat16(far[0] + arith.rnd(echo_re, 15) + noise[0]),
                    arith.sat16(far[1] + arith.rnd(echo_im, 15) + noise[1]))
        return {
            "samples": samples,
            "x1": x1,
            "x3": x3,
            "x5": x5,
            "far": far,
            "received": received,
            "beats": arith.samples_to_beats(samples),
            "tones": [int(w) for w in arith.pack_array(x1)],
            "rx": [int(w) for w in arith.pack_array(received)],
            "decisions": [int(w) for w in arith.pack_array(far)],
        }


# ----------------------------------------------------------------------------
# Closed-loop adaptation
# ----------------------------------------------------------------------------


def adapt(driver, pool, kernels, steps, count, line=0, seed=7):
    """Runs the bit-accurate cancel and update loop over `count` symbols.

    Every row of the result is one step shift. The symbols of `pool` repeat in
    turn, and the far end and noise are drawn afresh for each symbol. Returns
    the power of e = C - S per symbol, one column a symbol.
    """
    rng = np.random.default_rng(seed)
    steps = np.asarray(steps, dtype=np.int64)[:, None]
    paths = driver.paths[line]
    zero = np.zeros((len(steps), arith.TONES), dtype=np.int64)
    coefficients = [(zero.copy(), zero.copy()) for _ in arith.KERNELS]
    power = np.zeros((len(steps), count))
    for n in range(count):
        sym = pool[n % len(pool)]
        bases = (sym["x1"], sym["x3"], sym["x5"])
        echo_re = 0
        echo_im = 0
        for k in kernels:
            re, im = arith.cm(paths[k], bases[k])
            echo_re = echo_re + re
            echo_im = echo_im + im
        far = qam_points(rng, arith.TONES, driver.far_amplitude)
        noise = np.round(rng.normal(0, driver.noise, (2, arith.TONES))).astype(np.int64)
        received = (arith.sat16(far[0] + arith.rnd(echo_re, 15) + noise[0]),
                    arith.sat16(far[1] + arith.rnd(echo_im, 15) + noise[1]))
        cancelled = arith.cancel(received, coefficients, bases)
        error = arith.decision_error(cancelled, far)
        power[:, n] = np.mean(error[0].astype(float) ** 2 + error[1].astype(float) ** 2, axis=1)
        coefficients = [arith.update(h, error, b, steps) for h, b in zip(coefficients, bases)]
    return power


def symbol_pool(driver, count, line=0, clip=0x7FFF):
    driver.symbol(line, clip=clip)
    return [driver.symbol(line, clip=clip) for _ in range(count)]


def report(rms, count):
    driver = LineDriver(3, rms=rms)
    pool = symbol_pool(driver, 16)
    samples = np.concatenate([sym["samples"] for sym in pool]).astype(float)
    print(f"drive rms {rms}, crest factor {np.abs(samples).max() / np.sqrt(np.mean(samples ** 2)):.2f}")
    for name in ("x1", "x3", "x5"):
        re, im = pool[0][name]
        print(f"  {name} rms {np.sqrt(np.mean(re.astype(float) ** 2 + im.astype(float) ** 2)):.0f}")
    for kernels in ((0,), (1,), (2,), (0, 1, 2)):
        power = adapt(driver, pool, kernels, range(16), count)
        tail = max(1, count // 20)
        gain = 10 * np.log10(power[:, -tail:].mean(axis=1) / power[:, :1].mean(axis=1))
        label = "+".join(str(arith.KERNELS[k]) for k in kernels)
        print(f"  kernels {label:6s} " + " ".join(f"{g:6.1f}" for g in gain))


if __name__ == "__main__":
    import sys

    report(int(sys.argv[1]), int(sys.argv[2]))
