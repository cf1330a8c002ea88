#!/usr/bin/env python3
"""Write the demodulator unit test inputs and the model's expected outputs to tests/cases."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rxb_model import demod, demod_signal  # noqa: E402

CASES = {
    # name: (seed, start cycle of each channel, frames per channel, cycles between samples)
    "dsp_spread": (11, (0, 6, 12, 18), 2, 23.5),
    "dsp_burst": (23, (0, 1, 2, 3), 1, 23.5),
    # One channel at 12 cycles a sample, so that a sample can use the NCO 2 cycles after
    # an error and a longer carrier loop is caught by the assertion
    "dsp_tight": (37, (0,), 1, 12),
}

# Per channel: Eb/N0 in dB, carrier offset in Hz, timing drift in ppm
CHANNEL_CONDITIONS = [
    (20.0, 100e3, 40.0),
    (20.0, -100e3, -40.0),
    (25.0, 60e3, -40.0),
    (15.0, -30e3, 40.0),
]


def channel_stream(rng, frames, conditions):
    ebn0_db, offset_hz, drift_ppm = conditions
    samples = []
    psdus = []
    for _ in range(frames):
        psdu = demod_signal.random_frame(rng, int(rng.integers(5, 21)))
        amplitude = demod_signal.FULL_SCALE * rng.uniform(1 / 8, 1 / 2)
        lead_s = rng.uniform(20e-6, 60e-6)
        samples += demod_signal.channel_samples(rng, psdu, amplitude, offset_hz, drift_ppm, ebn0_db, lead_s)
        psdus.append(psdu)
    return samples, psdus


def received(events):
    """PSDUs as the frame assembler would collect them from the events."""
    frames = []
    symbols = None
    for event in events:
        if event[0] == "sfd":
            symbols = []
            frames.append(symbols)
        elif symbols is not None:
            symbols.append(event[1])
    return frames


def write_case(directory, name, seed, stagger, frames, spacing):
    rng = np.random.default_rng(seed)
    generated = [channel_stream(rng, frames, CHANNEL_CONDITIONS[chan]) for chan in range(len(stagger))]
    length = max(len(samples) for samples, _ in generated)
    streams = []
    ok = True
    for chan, (samples, psdus) in enumerate(generated):
        samples = samples + [(0, 0)] * (length - len(samples))
        channel = demod.demodulate(samples)
        got = received(channel.events)
        want = [demod_signal.expected_symbols(psdu) for psdu in psdus]
        match = got == want
        ok &= match
        print(f"{name} channel {chan}: {len(psdus)} frames sent, {len(got)} SFDs, all symbols right: {match}")
        streams.append((samples, channel.events))

    # Interleave as the channelizer delivers them, a channel sample every 23 or 24 cycles
    arrivals = []
    for chan, (samples, _) in enumerate(streams):
        for n in range(length):
            arrivals.append((int(n * spacing) + stagger[chan], chan, samples[n]))
    arrivals.sort()
    lines = [f"{len(arrivals):09x}"]
    last_cycle = -1
    for cycle, chan, (sample_i, sample_q) in arrivals:
        gap = cycle - last_cycle
        last_cycle = cycle
        word = (gap << 26) | (chan << 24) | ((sample_i & 0xFFF) << 12) | (sample_q & 0xFFF)
        lines.append(f"{word:09x}")
    (directory / f"{name}_samples.hex").write_text("\n".join(lines) + "\n")

    # Expected events
    expected = []
    for chan, (_, events) in enumerate(streams):
        for event in events:
            if event[0] == "sfd":
                expected.append((chan << 14) | (0 << 12))
            else:
                expected.append((chan << 14) | (1 << 12) | (event[1] << 8) | event[2])
    lines = [f"{len(expected):04x}"] + [f"{word:04x}" for word in expected]
    (directory / f"{name}_expected.hex").write_text("\n".join(lines) + "\n")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    directory = pathlib.Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    ok = True
    for name, (seed, stagger, frames, spacing) in CASES.items():
        ok &= write_case(directory, name, seed, stagger, frames, spacing)
    print("model receives every frame" if ok else "model misses frames")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
