"""Bit-accurate model of the channelizer (rxb_pfb, rxb_fft16, rxb_chan_dist).

Python's >> on negative integers floors, exactly as the RTL's arithmetic shift.
"""

import numpy as np

BRANCHES = 16
TAPS_PER_BRANCH = 4
TAPS = BRANCHES * TAPS_PER_BRANCH

# Prototype low-pass: Kaiser-windowed sinc, DC gain 1
CUTOFF_HZ = 2.25e6
KAISER_BETA = 4.0
SAMPLE_RATE_HZ = 80.0e6

# Fixed-point formats
ADC_BITS = 10
ROTATION_BITS = 12
ROTATION_SHIFT = 10
ROTATED_BITS = 11
COEFFICIENT_BITS = 12
COEFFICIENT_SCALE = 15
FIR_SHIFT = 10
FFT_INPUT_BITS = 12
TWIDDLE_BITS = 12
TWIDDLE_SHIFT = 10
FFT_OUTPUT_BITS = 16
OUTPUT_SHIFT = 1
OUTPUT_BITS = 12

OUTPUT_MAX = (1 << (OUTPUT_BITS - 1)) - 1
OUTPUT_MIN = -(1 << (OUTPUT_BITS - 1))

# Latency of the delay-feedback FFT in input samples
FFT_ITEM_DELAY = 8 + 4 + 2 + 1


def prototype_float():
    n = np.arange(TAPS) - (TAPS - 1) / 2.0
    h = np.sinc(2.0 * CUTOFF_HZ / SAMPLE_RATE_HZ * n) * np.kaiser(TAPS, KAISER_BETA)
    return h / h.sum()


def prototype():
    """64 signed 12-bit coefficients, h[l] for l = 0 to 63."""
    h = np.round(prototype_float() * (1 << COEFFICIENT_SCALE)).astype(np.int64)
    assert h.max() < (1 << (COEFFICIENT_BITS - 1)) and h.min() >= -(1 << (COEFFICIENT_BITS - 1))
    return h


def branch_coefficients():
    """coefficients[t][q]: tap t of branch q, which multiplies x[n - 16 t] when n mod 16 = q."""
    h = prototype()
    return np.array([[h[BRANCHES * t + BRANCHES - 1 - q] for q in range(BRANCHES)]
                     for t in range(TAPS_PER_BRANCH)], dtype=np.int64)


def rotation_table():
    """exp(-j pi n / 16) for n = 0 to 31 as (cosine, sine), the rotation being cosine - j sine."""
    angle = np.pi * np.arange(32) / 16.0
    scale = 1 << ROTATION_SHIFT
    return np.round(scale * np.cos(angle)).astype(np.int64), np.round(scale * np.sin(angle)).astype(np.int64)


def twiddle_exponent(t):
    """Exponent e of W16^e applied to the item at position t of a block between the stage pairs."""
    return (t & 3) * (((t >> 3) & 1) + 2 * ((t >> 2) & 1))


def twiddle_table():
    """W16^e for each position t = 0 to 15 as (real, imaginary)."""
    e = np.array([twiddle_exponent(t) for t in range(16)])
    scale = 1 << TWIDDLE_SHIFT
    angle = 2.0 * np.pi * e / 16.0
    return np.round(scale * np.cos(angle)).astype(np.int64), np.round(-scale * np.sin(angle)).astype(np.int64)


def bit_reverse(t):
    return ((t & 1) << 3) | ((t & 2) << 1) | ((t & 4) >> 1) | ((t & 8) >> 3)


def channel_of_bin(b):
    """Channel index g held by FFT bin b after the half-bin rotation."""
    return (b + 8) % 16


def bin_of_channel(g):
    return (g + 8) % 16


def rotate(adc_i, adc_q):
    cosine, sine = rotation_table()
    n = np.arange(len(adc_i)) % 32
    c = cosine[n]
    s = sine[n]
    half = 1 << (ROTATION_SHIFT - 1)
    real = (adc_i * c + adc_q * s + half) >> ROTATION_SHIFT
    imag = (adc_q * c - adc_i * s + half) >> ROTATION_SHIFT
    return real, imag


def fir(real, imag):
    coefficients = branch_coefficients()
    count = len(real)
    q = np.arange(count) % BRANCHES
    sums = []
    for rail in (real, imag):
        acc = np.zeros(count, dtype=np.int64)
        for t in range(TAPS_PER_BRANCH):
            delayed = np.zeros(count, dtype=np.int64)
            delayed[BRANCHES * t:] = rail[:count - BRANCHES * t]
            acc += coefficients[t][q] * delayed
        sums.append((acc + (1 << (FIR_SHIFT - 1))) >> FIR_SHIFT)
    return sums[0], sums[1]


def butterfly(block, delay, rotate_odd):
    """One delay-feedback butterfly stage on whole 16-item blocks in time order."""
    out = block.copy()
    for start in range(0, 16, 2 * delay):
        first = block[:, start:start + delay]
        second = block[:, start + delay:start + 2 * delay]
        if rotate_odd and (start // (2 * delay)) % 2 == 1:
            second = second * -1j
        out[:, start:start + delay] = first + second
        out[:, start + delay:start + 2 * delay] = first - second
    return out


def fft16(real, imag):
    """Radix-2^2 DIF FFT of whole blocks, integer exact; returns bins in bit-reversed time order."""
    blocks = (real.reshape(-1, 16) + 1j * imag.reshape(-1, 16)).astype(np.complex128)
    stage = butterfly(blocks, 8, False)
    stage = butterfly(stage, 4, True)
    twiddle_real, twiddle_imag = twiddle_table()
    a = np.rint(stage.real).astype(np.int64)
    b = np.rint(stage.imag).astype(np.int64)
    half = 1 << (TWIDDLE_SHIFT - 1)
    product_real = (a * twiddle_real - b * twiddle_imag + half) >> TWIDDLE_SHIFT
    product_imag = (a * twiddle_imag + b * twiddle_real + half) >> TWIDDLE_SHIFT
    stage = (product_real + 1j * product_imag).astype(np.complex128)
    stage = butterfly(stage, 2, False)
    stage = butterfly(stage, 1, True)
    return np.rint(stage.real).astype(np.int64), np.rint(stage.imag).astype(np.int64)


def scale_output(value):
    return np.clip((value + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT, OUTPUT_MIN, OUTPUT_MAX)


def bins(adc_i, adc_q):
    """FFT output of every complete block, (real, imag) of shape (blocks, 16) in time order."""
    adc_i = np.asarray(adc_i, dtype=np.int64)
    adc_q = np.asarray(adc_q, dtype=np.int64)
    count = len(adc_i) - len(adc_i) % 16
    real, imag = rotate(adc_i[:count], adc_q[:count])
    real, imag = fir(real, imag)
    return fft16(real, imag)


def run(adc_i, adc_q):
    """Per-channel 5 MS/s samples: (i, q), each of shape (16, blocks), indexed by channel g."""
    real, imag = bins(adc_i, adc_q)
    order = [bit_reverse(t) for t in range(16)]
    channel_i = np.zeros((16, real.shape[0]), dtype=np.int64)
    channel_q = np.zeros_like(channel_i)
    for t in range(16):
        g = channel_of_bin(order[t])
        channel_i[g] = scale_output(real[:, t])
        channel_q[g] = scale_output(imag[:, t])
    return channel_i, channel_q


def stream(adc_i, adc_q, channel_enable=0xFFFF, enable=True):
    """Output samples (partition, local channel, i, q) in the order the RTL sends them.

    The delay-feedback FFT sends the item at position p only once input p + 15 has arrived,
    so the last block is cut short.
    """
    real, imag = bins(adc_i, adc_q)
    sent = len(adc_i) - FFT_ITEM_DELAY
    samples = []
    if not enable:
        return samples
    for p in range(min(sent, real.size)):
        block, t = divmod(p, 16)
        g = channel_of_bin(bit_reverse(t))
        if not (channel_enable >> g) & 1:
            continue
        samples.append((g >> 2, g & 3, int(scale_output(real[block, t])), int(scale_output(imag[block, t]))))
    return samples


def magnitude_bounds():
    """Worst-case complex magnitude at each point of the datapath, against the widths used."""
    cosine, sine = rotation_table()
    adc_peak = np.hypot(1 << (ADC_BITS - 1), 1 << (ADC_BITS - 1))
    rotated = adc_peak * np.max(np.hypot(cosine, sine)) / (1 << ROTATION_SHIFT) + 1.0
    coefficients = branch_coefficients()
    fir_peak = rotated * np.abs(coefficients).sum(axis=0).max() / (1 << FIR_SHIFT) + 1.0
    twiddle_real, twiddle_imag = twiddle_table()
    twiddle_gain = np.max(np.hypot(twiddle_real, twiddle_imag)) / (1 << TWIDDLE_SHIFT)
    middle = 4.0 * fir_peak * twiddle_gain + 1.0
    rotated_rail = np.floor(rotated)
    pair = np.maximum(np.abs(coefficients[0]) + np.abs(coefficients[1]),
                      np.abs(coefficients[2]) + np.abs(coefficients[3])).max()
    return {
        "rotation product": ((1 << (ADC_BITS - 1)) * (1 << ROTATION_SHIFT), 21),
        "rotation sum": (adc_peak * (1 << ROTATION_SHIFT) * np.max(np.hypot(cosine, sine)) / (1 << ROTATION_SHIFT) + 512, 21),
        "rotated": (rotated, ROTATED_BITS),
        "tap product": (rotated_rail * np.abs(coefficients).max(), 22),
        "pair sum": (rotated_rail * pair + 512, 22),
        "branch sum": (rotated_rail * np.abs(coefficients).sum(axis=0).max() + 512, 22),
        "fir": (fir_peak, FFT_INPUT_BITS),
        "stage2": (4.0 * fir_peak, FFT_INPUT_BITS + 2),
        "twiddle product": (4.0 * fir_peak * (1 << TWIDDLE_SHIFT), 24),
        "twiddle sum": (4.0 * fir_peak * twiddle_gain * (1 << TWIDDLE_SHIFT) + 512, 24),
        "twiddle": (middle, FFT_INPUT_BITS + 2),
        "output": (4.0 * middle, FFT_OUTPUT_BITS),
    }
