# ----------------------------------------------------------------------------
# channel.py
# DP-QPSK test channel producing slice sample words
# ----------------------------------------------------------------------------

import numpy as np

SAMPLES = 20
WORD_STRIDE = 8

# Residual dispersion at T/2, scaled by 16
DISPERSION = np.array([[-1, 2], [16, 0], [-1, -2]], dtype=np.int64)
DISPERSION_SCALE = 16


def qpsk(rng, count):
    """QPSK symbols as (count, 2) integers of +1 and -1."""
    return rng.integers(0, 2, (count, 2), dtype=np.int64) * 2 - 1


def upsample(symbols):
    """Two samples a symbol with a triangular pulse, scaled by 2."""
    samples = np.zeros((2 * len(symbols), 2), dtype=np.int64)
    samples[0::2] = 2 * symbols
    samples[1::2] = symbols + np.roll(symbols, -1, axis=0)
    return samples


def complex_fir(samples, taps):
    """Complex FIR over (n, 2) integer samples, centred on the middle tap."""
    out = np.zeros_like(samples)
    half = len(taps) // 2
    for index, tap in enumerate(taps):
        shifted = np.roll(samples, index - half, axis=0)
        out[:, 0] += tap[0] * shifted[:, 0] - tap[1] * shifted[:, 1]
        out[:, 1] += tap[0] * shifted[:, 1] + tap[1] * shifted[:, 0]
    return out


def rational_rotation(numerator, denominator):
    """Exact (cos, sin) scaled by numerator^2 + denominator^2."""
    scale = numerator * numerator + denominator * denominator
    return denominator * denominator - numerator * numerator, 2 * numerator * denominator, scale


def quantize(values, denominator, rng, noise):
    """Rounds values / denominator to 7 bits after adding integer noise.

    The noise is the sum of four uniform integers in [-noise, noise],
    in quarter steps of the output scale.
    """
    spread = rng.integers(-noise, noise + 1, values.shape + (4,), dtype=np.int64).sum(axis=-1)
    scaled = 4 * values + spread * denominator
    rounded = (scaled + 2 * denominator) // (4 * denominator)
    return np.clip(rounded, -64, 63)


def polarization_pair(rng, symbols, amplitude, rotation=(1, 3), phase=(1, 5), noise=6):
    """Both received polarizations at T/2: (n_samples, 2 pol, 2 comp).

    The X input is turned by a phase, then the pair is rotated by a Jones
    matrix, filtered by the residual dispersion and quantized.
    """
    x = complex_fir(upsample(symbols[0]), DISPERSION)
    y = complex_fir(upsample(symbols[1]), DISPERSION)

    cos_r, sin_r, rotation_scale = rational_rotation(*rotation)
    cos_p, sin_p, phase_scale = rational_rotation(*phase)

    # Phase on X
    x_turned = np.stack([cos_p * x[:, 0] - sin_p * x[:, 1],
                         cos_p * x[:, 1] + sin_p * x[:, 0]], axis=-1)
    y_scaled = phase_scale * y

    # Jones rotation
    out_x = cos_r * x_turned - sin_r * y_scaled
    out_y = sin_r * x_turned + cos_r * y_scaled

    denominator = 2 * DISPERSION_SCALE * rotation_scale * phase_scale
    received = np.stack([out_x, out_y], axis=1) * amplitude
    return quantize(received, denominator, rng, noise)


def single_polarization(rng, symbols, amplitude, noise=6):
    """One polarization through the dispersion only: (n_samples, 2)."""
    x = complex_fir(upsample(symbols), DISPERSION) * amplitude
    return quantize(x, 2 * DISPERSION_SCALE, rng, noise)


def sample_words(samples, count):
    """Sample words (count, 20, 2, 2); word c starts at sample 8 c."""
    needed = WORD_STRIDE * (count - 1) + SAMPLES
    if len(samples) < needed:
        raise ValueError(f"{needed} samples needed, {len(samples)} given")
    index = WORD_STRIDE * np.arange(count)[:, None] + np.arange(SAMPLES)[None, :]
    return samples[index]


def symbol_count(words):
    return (WORD_STRIDE * (words - 1) + SAMPLES) // 2 + 4


def dp_qpsk_words(seed, count, amplitude=36, **options):
    """Sample words of a DP-QPSK stream through the default channel."""
    rng = np.random.default_rng(seed)
    length = symbol_count(count)
    symbols = np.stack([qpsk(rng, length), qpsk(rng, length)])
    return sample_words(polarization_pair(rng, symbols, amplitude, **options), count)


def shifted_pair_words(seed, count, lag, amplitude=36):
    """Words in which Y is X delayed by lag symbols (2 lag samples)."""
    rng = np.random.default_rng(seed)
    length = symbol_count(count) + 8
    x = single_polarization(rng, qpsk(rng, length), amplitude)
    margin = 8
    start = margin
    stop = start + 2 * symbol_count(count)
    x_part = x[start:stop]
    y_part = x[start - 2 * lag:stop - 2 * lag]
    return sample_words(np.stack([x_part, y_part], axis=1), count)


def full_scale_words(seed, count):
    """QPSK samples at +63 and -64 in both polarizations."""
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, (WORD_STRIDE * (count - 1) + SAMPLES, 2, 2))
    return sample_words(np.where(bits == 1, 63, -64).astype(np.int64), count)
