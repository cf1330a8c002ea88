#!/usr/bin/env python3
"""Frame reception of the demodulator model under worst-case offsets, by Eb/N0."""

import argparse
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rxb_model import demod, demod_signal  # noqa: E402


def receive(seed, length, ebn0_db, offset_hz, drift_ppm):
    rng = np.random.default_rng(seed)
    psdu = demod_signal.random_frame(rng, length)
    amplitude = demod_signal.FULL_SCALE * rng.uniform(1 / 8, 1 / 2)
    lead_s = rng.uniform(20e-6, 60e-6)
    samples = demod_signal.channel_samples(rng, psdu, amplitude, offset_hz, drift_ppm, ebn0_db, lead_s)
    events = demod.demodulate(samples).events
    if not events or events[0] != ("sfd",):
        return "no SFD"
    want = demod_signal.expected_symbols(psdu)
    got = [event[1] for event in events[1:1 + len(want)]]
    return "ok" if got == want else "symbol errors"


def receive_random(seed, ebn0_db):
    # offset and drift drawn per frame, for the loss at high SNR
    rng = np.random.default_rng(seed)
    psdu = demod_signal.random_frame(rng, 5 + seed % 16)
    amplitude = demod_signal.FULL_SCALE * rng.uniform(1 / 8, 1 / 2)
    offset_hz = rng.uniform(-30e3, 30e3)
    drift_ppm = rng.uniform(-40.0, 40.0)
    lead_s = rng.uniform(20e-6, 60e-6)
    samples = demod_signal.channel_samples(rng, psdu, amplitude, offset_hz, drift_ppm, ebn0_db, lead_s)
    events = demod.demodulate(samples).events
    if not events or events[0] != ("sfd",):
        return "no SFD"
    want = demod_signal.expected_symbols(psdu)
    got = [event[1] for event in events[1:1 + len(want)]]
    return "ok" if got == want else "symbol errors"


def random_offsets(frames, ebn0_values, jobs):
    print("Eb/N0 dB  frames  received  no SFD  symbol errors  (offset within 30 kHz, drift within 40 ppm)")
    with multiprocessing.Pool(jobs) as pool:
        for ebn0_db in ebn0_values:
            work = [(500000 + n, ebn0_db) for n in range(frames)]
            outcomes = pool.starmap(receive_random, work, chunksize=4)
            print(f"{ebn0_db:8.1f}  {len(outcomes):6d}  {outcomes.count('ok'):8d}  {outcomes.count('no SFD'):6d}"
                  f"  {outcomes.count('symbol errors'):13d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=4, help="seeds per PSDU length and corner")
    parser.add_argument("--ebn0", type=float, nargs="+", default=[10.0, 12.0, 15.0, 20.0])
    parser.add_argument("--random-offsets", type=int, default=0, metavar="FRAMES",
                        help="frames with random offsets and drifts in place of the corners")
    parser.add_argument("--jobs", type=int, default=4, help="processes for --random-offsets")
    args = parser.parse_args()
    if args.random_offsets:
        random_offsets(args.random_offsets, args.ebn0, args.jobs)
        return
    lengths = range(5, 21)
    corners = [(100e3, 40.0), (-100e3, -40.0), (100e3, -40.0), (-100e3, 40.0)]
    print("Eb/N0 dB  frames  received  no SFD  symbol errors")
    for ebn0_db in args.ebn0:
        outcomes = []
        for length in lengths:
            for index, (offset_hz, drift_ppm) in enumerate(corners):
                for seed in range(args.seeds):
                    outcomes.append(receive(1000 * length + 100 * index + seed, length, ebn0_db, offset_hz, drift_ppm))
        print(f"{ebn0_db:8.1f}  {len(outcomes):6d}  {outcomes.count('ok'):8d}  {outcomes.count('no SFD'):6d}"
              f"  {outcomes.count('symbol errors'):13d}")


if __name__ == "__main__":
    main()
