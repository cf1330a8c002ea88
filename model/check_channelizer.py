#!/usr/bin/env python3
"""Float and fixed-point checks of the channelizer model; writes the chan_* unit vectors."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))

from rxb_model import channelizer, composite, phy  # noqa: E402
import gen_cases  # noqa: E402

FAILURES = []
VECTOR_MASK = 0xA5C3


def check(condition, text):
    print(("ok   " if condition else "FAIL ") + text)
    if not condition:
        FAILURES.append(text)


def quantize(signal):
    rails = np.round(np.stack([signal.real, signal.imag]))
    rails = np.clip(rails, composite.ADC_MIN, composite.ADC_MAX).astype(np.int64)
    return rails[0], rails[1]


def power_db(values):
    return 10.0 * np.log10(np.mean(np.abs(values) ** 2) + 1e-30)


def check_fft():
    rng = np.random.default_rng(11)
    real = rng.integers(-2048, 2048, 16 * 64)
    imag = rng.integers(-2048, 2048, 16 * 64)
    out_real, out_imag = channelizer.fft16(real, imag)
    reference = np.fft.fft((real + 1j * imag).reshape(-1, 16), axis=1)
    order = [channelizer.bit_reverse(t) for t in range(16)]
    error = np.max(np.abs(out_real + 1j * out_imag - reference[:, order]))
    check(error < 8.0, f"fft16 matches numpy FFT in bit-reversed order (max error {error:.2f})")


def check_bounds():
    for name, (peak, bits) in channelizer.magnitude_bounds().items():
        limit = (1 << (bits - 1)) - 1
        check(peak <= limit, f"worst-case magnitude at {name}: {peak:.0f} within {bits} bits ({limit})")


def check_tones():
    count = 16 * 256
    n = np.arange(count)
    amplitude = 100.0
    for g in range(composite.CHANNELS):
        frequency = composite.channel_frequency_hz(g) / composite.SAMPLE_RATE_HZ
        adc_i, adc_q = quantize(amplitude * np.exp(2j * np.pi * frequency * n))
        channel_i, channel_q = channelizer.run(adc_i, adc_q)
        settled = (channel_i + 1j * channel_q)[:, 8:]
        levels = [power_db(settled[k]) for k in range(composite.CHANNELS)]
        strongest = int(np.argmax(levels))
        gain = np.sqrt(np.mean(np.abs(settled[g]) ** 2)) / amplitude
        others = max(levels[k] for k in range(composite.CHANNELS) if k != g)
        check(strongest == g and abs(gain - 16.0) < 0.5 and levels[g] - others > 40.0,
              f"tone at channel {g + 11} centre lands in g={g} (bin {channelizer.bin_of_channel(g)}), "
              f"gain {gain:.2f}, next channel {levels[g] - others:.1f} dB down")


def check_rejection():
    rng = np.random.default_rng(5)
    channels = gen_cases.Channels(rng)
    rows = []
    for g in (3, 8, 12):
        frame = channels.frame(g, 2e-6, channels.good_psdu(12))
        frame.carrier_offset_hz = 0.0
        first, samples = composite.frame_signal(frame)
        signal = np.zeros(first + len(samples), dtype=np.complex128)
        signal[first:] = 400.0 * samples
        adc_i, adc_q = quantize(signal)
        channel_i, channel_q = channelizer.run(adc_i, adc_q)
        out = (channel_i + 1j * channel_q)[:, 8:-8]
        wanted = power_db(out[g])
        row = []
        for offset in (-2, -1, 1, 2):
            k = g + offset
            row.append(wanted - power_db(out[k]) if 0 <= k < composite.CHANNELS else None)
        rows.append((g, row))
    for g, row in rows:
        text = ", ".join(f"{o:+d}: {r:.1f} dB" for o, r in zip((-2, -1, 1, 2), row) if r is not None)
        print(f"     O-QPSK in g={g}, rejection in neighbours {text}")
        adjacent = [r for o, r in zip((-2, -1, 1, 2), row) if r is not None and abs(o) == 1]
        alternate = [r for o, r in zip((-2, -1, 1, 2), row) if r is not None and abs(o) == 2]
        check(min(adjacent) > 25.0 and min(alternate) > 40.0,
              f"rejection around g={g} above 25 dB (adjacent) and 40 dB (alternate)")


def frame_reference(frame):
    """The frame's own unit-amplitude baseband at 5 MS/s, frequency offset included."""
    rate = composite.SAMPLE_RATE_HZ / 16
    first = int(np.ceil(frame.start_s * rate))
    count = int(frame.duration_s() * rate) - 2
    time_s = (first + np.arange(count)) / rate
    symbols = frame.symbols()
    baseband = phy.modulate(symbols, rate, start_s=frame.start_s - first / rate,
                            chip_rate_hz=frame.chip_rate_hz, count=count)
    return first, baseband * np.exp(2j * np.pi * frame.carrier_offset_hz * time_s)


def decode_ideal(out, frame):
    """Despread one frame from its channel's output, knowing its timing and carrier offset."""
    rate = composite.SAMPLE_RATE_HZ / 16
    chip_s = 1.0 / frame.chip_rate_hz
    symbols = frame.symbols()
    chip_count = len(symbols) * phy.SYMBOL_CHIPS
    # Chip c peaks one chip period after it starts, and output sample r is centred on ADC
    # sample 16 r - 16.5.
    peaks_s = frame.start_s + (np.arange(chip_count) + 1) * chip_s
    positions = peaks_s * rate + 16.5 / 16
    samples = np.arange(out.shape[1])
    values = (np.interp(positions, samples, out[frame.channel].real)
              + 1j * np.interp(positions, samples, out[frame.channel].imag))
    values *= np.exp(-2j * np.pi * frame.carrier_offset_hz * peaks_s)
    rails = np.where(np.arange(chip_count) % 2 == 0, 1.0, 1j)
    sent = 2.0 * phy.chips(symbols) - 1.0
    preamble = phy.PREAMBLE_SYMBOLS * phy.SYMBOL_CHIPS
    phase = np.angle(np.sum(values[:preamble] * np.conj(sent[:preamble] * rails[:preamble])))
    values *= np.exp(-1j * phase)
    soft = np.where(np.arange(chip_count) % 2 == 0, values.real, values.imag)
    table = 2.0 * phy.CHIP_SEQUENCES - 1.0
    decided = np.argmax(soft.reshape(-1, phy.SYMBOL_CHIPS) @ table.T, axis=1)
    return int(np.count_nonzero(decided != np.array(symbols)))


def check_cases():
    for name in gen_cases.CASES:
        frames, adc_i, adc_q, _ = gen_cases.build(name)
        channel_i, channel_q = channelizer.run(adc_i, adc_q)
        out = channel_i + 1j * channel_q
        scores = []
        levels = []
        # A cut frame's transmitter stops before its end, so only whole frames are despread
        whole = [frame for frame in frames if not gen_cases.is_cut(frame)]
        symbol_errors = sum(decode_ideal(out, frame) for frame in whole)
        check(symbol_errors == 0, f"{name}: ideal despreading of every whole frame, {symbol_errors} symbol errors")
        for frame in frames:
            first, reference = frame_reference(frame)
            piece = out[frame.channel, first:first + len(reference)]
            reference = reference[:len(piece)]
            # best over a few samples of filter delay, at any carrier phase
            best = 0.0
            for lag in range(0, 4):
                segment = out[frame.channel, first + lag:first + lag + len(reference)]
                product = np.vdot(reference[:len(segment)], segment)
                score = abs(product) / np.sqrt(np.vdot(segment, segment).real * np.vdot(reference, reference).real)
                best = max(best, score)
            scores.append(best)
            levels.append(np.max(np.abs(np.concatenate([piece.real, piece.imag]))))
        saturated = int(np.count_nonzero((np.abs(channel_i) >= 2047) | (np.abs(channel_q) >= 2047)))
        print(f"     {name}: correlation with the sent frame min {min(scores):.3f} mean {np.mean(scores):.3f}, "
              f"channel peak {max(levels):.0f} of 2047, saturated values {saturated}")
        check(min(scores) > 0.6, f"{name}: every frame found in its own channel")


def write_vectors(directory):
    """ADC input and the expected output streams for the RTL unit test."""
    rng = np.random.default_rng(21)
    frames, adc_i, adc_q, _ = gen_cases.build("workload")
    parts_i = [adc_i[:9600]]
    parts_q = [adc_q[:9600]]

    # full-scale noise, then a full-scale tone in channel 14
    parts_i.append(rng.integers(composite.ADC_MIN, composite.ADC_MAX + 1, 2400))
    parts_q.append(rng.integers(composite.ADC_MIN, composite.ADC_MAX + 1, 2400))
    n = np.arange(2400)
    tone_i, tone_q = quantize(600.0 * np.exp(2j * np.pi * composite.channel_frequency_hz(3) / 80e6 * n))
    parts_i.append(tone_i)
    parts_q.append(tone_q)
    parts_i.append(np.full(1600, composite.ADC_MIN))
    parts_q.append(np.full(1600, composite.ADC_MAX))
    adc_i = np.concatenate(parts_i)
    adc_q = np.concatenate(parts_q)

    words = ((adc_i & 0x3FF) << 10) | (adc_q & 0x3FF)
    (directory / "chan_adc.hex").write_text("".join(f"{w:05x}\n" for w in words))
    for mask, name in ((0xFFFF, "chan_expect_all.hex"), (VECTOR_MASK, "chan_expect_mask.hex")):
        samples = channelizer.stream(adc_i, adc_q, channel_enable=mask)
        lines = [f"{(p << 26) | (c << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF):07x}\n" for p, c, i, q in samples]
        (directory / name).write_text(f"{len(samples):07x}\n" + "".join(lines))
        print(f"     {name}: {len(samples)} samples from {len(adc_i)} ADC samples")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", help="directory for the chan_* vectors")
    parser.add_argument("--skip-cases", action="store_true")
    args = parser.parse_args()

    check_fft()
    check_bounds()
    check_tones()
    check_rejection()
    if not args.skip_cases:
        check_cases()
    if args.vectors:
        write_vectors(pathlib.Path(args.vectors))

    print(f"{len(FAILURES)} failures")
    sys.exit(1 if FAILURES else 0)


if __name__ == "__main__":
    main()
