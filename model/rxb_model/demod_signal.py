"""Impaired channel samples at 5 MS/s for the demodulator model and its tests."""

import numpy as np

from . import phy

SAMPLE_RATE_HZ = 5.0e6
FULL_SCALE = 1500
SAMPLE_LIMIT = 2047


def channel_samples(rng, psdu, amplitude, offset_hz, drift_ppm, ebn0_db, lead_s, tail_s=40e-6, phase=None):
    """Quantized samples of one frame with noise before and after it.

    amplitude is the peak of one rail in ADC units, drift_ppm scales the chip clock against
    the sample clock, and lead_s is the time of noise before the first chip.
    """
    symbols = phy.ppdu_symbols(psdu)
    chip_rate = phy.CHIP_RATE_HZ * (1.0 + drift_ppm * 1e-6)
    duration = lead_s + (len(symbols) * phy.SYMBOL_CHIPS + 1) / chip_rate + tail_s
    count = int(duration * SAMPLE_RATE_HZ)
    signal = phy.modulate(symbols, SAMPLE_RATE_HZ, start_s=lead_s, chip_rate_hz=chip_rate, count=count)
    t = np.arange(count) / SAMPLE_RATE_HZ
    if phase is None:
        phase = rng.uniform(0, 2 * np.pi)
    rotation = np.exp(1j * (2 * np.pi * offset_hz * t + phase))
    # Unit rails carry a power of 1, and Eb spans 8 chips at 250 kb/s
    noise_power = (SAMPLE_RATE_HZ / 250e3) / 10 ** (ebn0_db / 10)
    noise = np.sqrt(noise_power / 2) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    received = amplitude * (signal * rotation + noise)
    samples_i = np.clip(np.round(received.real), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(int)
    samples_q = np.clip(np.round(received.imag), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(int)
    return list(zip(samples_i.tolist(), samples_q.tolist()))


def random_frame(rng, length):
    payload = bytes(rng.integers(0, 256, length - 2).tolist())
    return phy.with_fcs(payload)


def expected_symbols(psdu):
    return phy.byte_symbols([len(psdu)]) + phy.byte_symbols(psdu)


def impaired_frame(rng, length, ebn0_db=10.0):
    psdu = random_frame(rng, length)
    amplitude = FULL_SCALE * rng.uniform(1 / 8, 1 / 2)
    offset_hz = rng.choice([-1, 1]) * 100e3
    drift_ppm = rng.choice([-1, 1]) * 40.0
    lead_s = rng.uniform(20e-6, 60e-6)
    samples = channel_samples(rng, psdu, amplitude, offset_hz, drift_ppm, ebn0_db, lead_s)
    return psdu, samples
