#!/usr/bin/env python3
"""Write the top-level stimulus cases (ADC samples and expected frames) to tests/cases."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rxb_model import composite, phy  # noqa: E402

AMPLITUDE = 30.0
EBN0_DB = 15.0
LEAD_S = 30e-6
TAIL_S = 30e-6
STAGGER_S = 5e-6
CARRIER_OFFSET_HZ = 96e3
CHIP_RATE_PPM = 40.0
RECORD_WORDS = 40
PSDU_WORDS = 32


class Channels:
    """Per-channel carrier and chip-rate offsets, fixed for one case."""

    def __init__(self, rng):
        self.rng = rng
        self.carrier_hz = rng.uniform(-CARRIER_OFFSET_HZ, CARRIER_OFFSET_HZ, composite.CHANNELS)
        ppm = rng.uniform(-CHIP_RATE_PPM, CHIP_RATE_PPM, composite.CHANNELS)
        self.chip_rate_hz = phy.CHIP_RATE_HZ * (1.0 + ppm * 1e-6)

    def frame(self, g, start_s, psdu, length=None):
        return composite.Frame(
            channel=g,
            start_s=start_s,
            psdu=bytes(psdu),
            length=len(psdu) if length is None else length,
            carrier_offset_hz=self.carrier_hz[g],
            chip_rate_hz=self.chip_rate_hz[g],
            phase=self.rng.uniform(0.0, 2.0 * np.pi),
        )

    def good_psdu(self, length):
        payload = self.rng.integers(0, 256, length - 2, dtype=np.uint8).tobytes()
        return phy.with_fcs(payload)

    def bad_psdu(self, length):
        psdu = bytearray(self.good_psdu(length))
        bit = int(self.rng.integers(0, 8 * length))
        psdu[bit // 8] ^= 1 << (bit % 8)
        return bytes(psdu)


def workload(rng):
    channels = Channels(rng)
    frames = []
    for g in range(composite.CHANNELS):
        start_s = LEAD_S + rng.uniform(0.0, STAGGER_S)
        length = int(rng.integers(5, 15))
        frames.append(channels.frame(g, start_s, channels.good_psdu(length)))
    return frames, 800e-6


def ring(rng):
    channels = Channels(rng)
    frames = []
    for g in range(composite.CHANNELS):
        start_s = LEAD_S + rng.uniform(0.0, STAGGER_S)
        for _ in range(7):
            frame = channels.frame(g, start_s, channels.good_psdu(5))
            frames.append(frame)
            start_s = frame.end_s() + 20e-6
    return frames, None


def errors(rng):
    channels = Channels(rng)
    kinds = ["good", "bad", "short", "good"]
    frames = []
    for g in range(composite.CHANNELS):
        start_s = LEAD_S + rng.uniform(0.0, STAGGER_S)
        for index in range(len(kinds)):
            kind = kinds[(index + g) % len(kinds)]
            length = int(rng.integers(5, 13))
            if kind == "good":
                frame = channels.frame(g, start_s, channels.good_psdu(length))
            elif kind == "bad":
                frame = channels.frame(g, start_s, channels.bad_psdu(length))
            else:
                short = g % phy.MIN_LENGTH
                psdu = rng.integers(0, 256, short, dtype=np.uint8).tobytes()
                frame = channels.frame(g, start_s, psdu, short)
            frames.append(frame)
            start_s = frame.end_s() + rng.uniform(20e-6, 30e-6)
    return frames, None


CASES = {"workload": (workload, 1), "ring": (ring, 2), "errors": (errors, 3)}


def frame_records(frames):
    words = [len(frames)]
    for frame in sorted(frames, key=lambda f: f.sfd_index()):
        record = [0] * RECORD_WORDS
        record[0] = frame.descriptor()
        record[1] = frame.sfd_index()
        for index, byte in enumerate(frame.psdu[:frame.length]):
            record[2 + index // 4] |= byte << (8 * (index % 4))
        words += record
    return words


def build(name):
    maker, seed = CASES[name]
    rng = np.random.default_rng(seed)
    frames, duration_s = maker(rng)
    if duration_s is None:
        duration_s = max(frame.end_s() for frame in frames) + TAIL_S
    count = int(round(duration_s * composite.SAMPLE_RATE_HZ))
    adc_i, adc_q, clipped = composite.compose(frames, count, AMPLITUDE, EBN0_DB, rng)
    return frames, adc_i, adc_q, clipped


def read_adc(path):
    """I and Q arrays of an _adc.hex file."""
    words = np.array([int(line, 16) for line in pathlib.Path(path).read_text().split()], dtype=np.int64)
    adc_i = (words >> 10) & 0x3FF
    adc_q = words & 0x3FF
    return np.where(adc_i >= 512, adc_i - 1024, adc_i), np.where(adc_q >= 512, adc_q - 1024, adc_q)


def write_case(directory, name):
    frames, adc_i, adc_q, clipped = build(name)
    words = ((adc_i & 0x3FF) << 10) | (adc_q & 0x3FF)
    (directory / f"{name}_adc.hex").write_text("".join(f"{w:05x}\n" for w in words))
    records = frame_records(frames)
    (directory / f"{name}_frames.hex").write_text("".join(f"{w:08x}\n" for w in records))
    rms = np.sqrt(np.mean(adc_i.astype(float) ** 2 + adc_q.astype(float) ** 2) / 2.0)
    print(f"{name}: {len(words)} samples ({len(words) / composite.SAMPLE_RATE_HZ * 1e6:.0f} us), "
          f"{len(frames)} frames, rail rms {rms:.1f}, clipped rail values {clipped}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    directory = pathlib.Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        write_case(directory, name)


if __name__ == "__main__":
    main()
