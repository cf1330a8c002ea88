"""All sixteen channels as one 80 MS/s composite at the ADC."""

from dataclasses import dataclass

import numpy as np

from . import phy

SAMPLE_RATE_HZ = 80.0e6
CHANNELS = 16
FIRST_CHANNEL = 11
ADC_BITS = 10
ADC_MAX = (1 << (ADC_BITS - 1)) - 1
ADC_MIN = -(1 << (ADC_BITS - 1))
BIT_TIME_S = 4.0e-6


def channel_frequency_hz(g):
    """Centre of channel index g in the sampled band (odd-stacked grid around the LO)."""
    return (g + FIRST_CHANNEL - 18.5) * 5.0e6


@dataclass
class Frame:
    channel: int
    start_s: float
    psdu: bytes
    length: int
    carrier_offset_hz: float
    chip_rate_hz: float
    phase: float

    def symbols(self):
        return phy.ppdu_symbols(self.psdu, self.length)

    def fcs_good(self):
        return self.length >= phy.MIN_LENGTH and phy.fcs_good(self.psdu)

    def sfd_index(self):
        """First ADC sample at or after the end of the SFD's last chip."""
        return int(np.ceil(phy.sfd_end_s(self.start_s, self.chip_rate_hz) * SAMPLE_RATE_HZ - 1e-9))

    def descriptor(self):
        return (self.channel & 0xF) | ((self.length & 0x7F) << 4) | (int(self.fcs_good()) << 19)

    def duration_s(self):
        return (len(self.symbols()) * phy.SYMBOL_CHIPS + 1) / self.chip_rate_hz

    def end_s(self):
        return self.start_s + self.duration_s()


def frame_signal(frame):
    """Unit-amplitude samples of one frame at its own carrier, and the index of the first."""
    first = int(np.floor(frame.start_s * SAMPLE_RATE_HZ))
    lead_s = frame.start_s - first / SAMPLE_RATE_HZ
    count = int(np.ceil((frame.duration_s() + lead_s) * SAMPLE_RATE_HZ)) + 1
    baseband = phy.modulate(frame.symbols(), SAMPLE_RATE_HZ, start_s=lead_s,
                            chip_rate_hz=frame.chip_rate_hz, count=count)
    time_s = (first + np.arange(count)) / SAMPLE_RATE_HZ
    frequency_hz = channel_frequency_hz(frame.channel) + frame.carrier_offset_hz
    carrier = np.exp(1j * (2.0 * np.pi * frequency_hz * time_s + frame.phase))
    return first, baseband * carrier


def noise_rms(amplitude, ebn0_db):
    """Complex noise RMS at 80 MS/s that gives the wanted Eb/N0 for a signal of this amplitude."""
    ebn0 = 10.0 ** (ebn0_db / 10.0)
    return amplitude * np.sqrt(BIT_TIME_S * SAMPLE_RATE_HZ / ebn0)


def compose(frames, sample_count, amplitude, ebn0_db, rng):
    """Sum of all frames plus complex Gaussian noise, quantized to signed 10-bit I and Q.

    Returns the I and Q arrays and the number of rail values that were clipped.
    """
    signal = np.zeros(sample_count, dtype=np.complex128)
    for frame in frames:
        first, samples = frame_signal(frame)
        last = min(sample_count, first + len(samples))
        signal[first:last] += amplitude * samples[:last - first]

    sigma = noise_rms(amplitude, ebn0_db) / np.sqrt(2.0)
    signal += sigma * (rng.standard_normal(sample_count) + 1j * rng.standard_normal(sample_count))

    rails = np.round(np.stack([signal.real, signal.imag]))
    clipped = int(np.count_nonzero((rails > ADC_MAX) | (rails < ADC_MIN)))
    rails = np.clip(rails, ADC_MIN, ADC_MAX).astype(np.int64)
    return rails[0], rails[1], clipped
