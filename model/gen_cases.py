#!/usr/bin/env python3
"""Write the top-level stimulus cases (ADC samples, expected frames, their outcome and LQI) to tests/cases."""

import argparse
import multiprocessing
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rxb_model import channelizer, composite, delivery, demod, phy  # noqa: E402

AMPLITUDE = 30.0
EBN0_DB = 15.0
LEAD_S = 30e-6
TAIL_S = 30e-6
STAGGER_S = 5e-6
CARRIER_OFFSET_HZ = 96e3
CHIP_RATE_PPM = 40.0
RECORD_WORDS = 40
PSDU_WORDS = 32
STOP_WORD = 34


@dataclass
class CutFrame(composite.Frame):
    """A frame whose transmitter stops at stop_s."""

    stop_s: float = 0.0

    def duration_s(self):
        return min(super().duration_s(), self.stop_s - self.start_s)

    def stop_index(self):
        return int(np.ceil(self.stop_s * composite.SAMPLE_RATE_HZ))


def is_cut(frame):
    return isinstance(frame, CutFrame)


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

    def air_time_s(self, g, length):
        return composite.Frame(g, 0.0, bytes(length), length, 0.0, self.chip_rate_hz[g], 0.0).duration_s()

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
            # 5 to 8 bytes end a PSDU in each byte lane and keep the run short
            length = int(rng.integers(5, 9))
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


def keep(rng):
    # Four waves fill the ring while the stream is held off, bad frames kept. Behind the full
    # ring wait the bad frames of the fifth wave and then the good frames of the sixth, and the
    # seventh wave finds both slots of most channels taken. Every channel sends its frames 20 us
    # apart, as in the ring case. With longer gaps of noise the model missed a preamble at some
    # alignments. All frames are 5 bytes long, so the waves stay apart and the ring takes exactly
    # the first four. Two short frames in the fifth wave are never uploaded, and the next frame
    # of their channel starts where a 5-byte frame would have ended.
    channels = Channels(rng)
    frames = []
    for g in range(composite.CHANNELS):
        start_s = LEAD_S + rng.uniform(0.0, STAGGER_S)
        wave_s = channels.air_time_s(g, 5) + 20e-6
        for wave in range(7):
            if wave == 4 and g % 8 == 7:
                short = 1 + g % 4
                psdu = rng.integers(0, 256, short, dtype=np.uint8).tobytes()
                frame = channels.frame(g, start_s, psdu, short)
            elif wave == 4 or (wave < 4 and (wave + g) % 4 == 1):
                frame = channels.frame(g, start_s, channels.bad_psdu(5))
            else:
                frame = channels.frame(g, start_s, channels.good_psdu(5))
            frames.append(frame)
            start_s += wave_s
    return frames, None


# The bench holds adc_rst_n low from CUT_S for 8 us. Offsets place the cut 4 symbols into the
# preamble, 1 symbol into the PHR, or 1.5 symbols into a 20-byte PSDU, plus up to 4 us.
CUT_S = 630e-6
CUT_OFFSETS_S = (64e-6, 176e-6, 216e-6)
CUT_JITTER_S = 4e-6
CUT_LENGTH = 20
FIRST_LENGTHS = (9, 6, 5)
RESTART_S = 30e-6


def cut(rng):
    # The first wave is received whole. In the second every transmitter stops at CUT_S, each
    # channel's frame in its preamble, its PHR or its PSDU (by channel index modulo 3). After the
    # reset every channel sends one more frame. The first frame's length leaves 20 to 50 us of
    # noise before the second, and the LQI table ends between the first wave and the cut.
    channels = Channels(rng)
    frames = []
    for g in range(composite.CHANNELS):
        place = g % 3
        start_s = LEAD_S + rng.uniform(0.0, STAGGER_S)
        frames.append(channels.frame(g, start_s, channels.good_psdu(FIRST_LENGTHS[place])))
        start_s = CUT_S - CUT_OFFSETS_S[place] - rng.uniform(0.0, CUT_JITTER_S)
        frame = channels.frame(g, start_s, channels.good_psdu(CUT_LENGTH))
        frames.append(CutFrame(**vars(frame), stop_s=CUT_S))
        start_s = CUT_S + RESTART_S + rng.uniform(0.0, STAGGER_S)
        frames.append(channels.frame(g, start_s, channels.good_psdu(5)))
    return frames, None


CASES = {"workload": (workload, 1), "ring": (ring, 2), "errors": (errors, 3), "keep": (keep, 4), "cut": (cut, 5)}


def frame_records(frames):
    words = [len(frames)]
    for frame in sorted(frames, key=lambda f: f.sfd_index()):
        record = [0] * RECORD_WORDS
        record[0] = frame.descriptor()
        record[1] = frame.sfd_index()
        for index, byte in enumerate(frame.psdu[:frame.length]):
            record[2 + index // 4] |= byte << (8 * (index % 4))
        if is_cut(frame):
            record[STOP_WORD] = frame.stop_index()
        words += record
    return words


def outcome_lines(frames):
    """Per frame record: bit 0 stored with CONTROL.KEEP_BAD_FCS clear, bit 1 stored with it set,
    bit 2 counted in FCS_ERRORS. A cut frame is never completed."""
    lines = []
    for frame in sorted(frames, key=lambda f: f.sfd_index()):
        if is_cut(frame):
            lines.append("0")
            continue
        clear = delivery.outcome(frame, False)
        keep = delivery.outcome(frame, True)
        lines.append(f"{int(clear.stored) | int(keep.stored) << 1 | int(keep.fcs_error) << 2:x}")
    return lines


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
    whole = [frame for frame in frames if not is_cut(frame)]
    clear = delivery.counters(whole, False)
    keep = delivery.counters(whole, True)
    totals = ", ".join(f"{counter} {clear[counter]} or {keep[counter]}" for counter in clear)
    header = (f"// Generated by model/gen_cases.py: outcome of the {len(frames)} frame records of {name}\n"
              f"// (bit 0 stored with KEEP_BAD_FCS clear, bit 1 with it set, bit 2 in FCS_ERRORS)\n"
              f"// whole case with KEEP_BAD_FCS clear or set: {totals}\n")
    (directory / f"{name}_outcome.hex").write_text(header + "\n".join(outcome_lines(frames)) + "\n")
    rms = np.sqrt(np.mean(adc_i.astype(float) ** 2 + adc_q.astype(float) ** 2) / 2.0)
    print(f"{name}: {len(words)} samples ({len(words) / composite.SAMPLE_RATE_HZ * 1e6:.0f} us), "
          f"{len(frames)} frames, rail rms {rms:.1f}, clipped rail values {clipped}")
    return frames


# LQI of the first pass after a core reset. The bench takes sample 0 on the PASS_EDGE-th rising
# adc_clk edge after the core leaves reset. The ADC crossing may miss up to CAPTURE_DELAYS of the
# first edges, and CONTROL.ENABLE may miss up to ENABLE_ITEMS of the channelizer's first outputs,
# so each frame gets one LQI for each of these alignments. Only zeros come before sample 0. An
# ADC reset among those zeros drops exactly the samples that the specification's ADC reset rule
# gives, so a pass that the bench pins after one reads the same table. What counts is how many
# zeros reach the channelizer before sample 0, on either side of the reset.
PASS_EDGE = 96
CAPTURE_DELAYS = 8
ENABLE_ITEMS = 64
NOT_RECEIVED = 0x100
LQI_SAMPLES = {"workload": None, "errors": None, "ring": 40000, "keep": 48000, "cut": 46000}

# LQI tables of a case with one partition's SYNC_THRESHOLD changed: name, case, partition and
# register value. At a low threshold the correlation sidelobes next to a preamble peak become
# hits, so the rule that only a stronger hit moves a one-symbol run decides where symbols start.
THRESHOLD_VARIANTS = {"workload_low_threshold": ("workload", 1, 0x850)}


def slot_in_block(g):
    return next(t for t in range(16) if channelizer.channel_of_bin(channelizer.bit_reverse(t)) == g)


def channel_frames(samples, sync_threshold=None):
    """(channel sample of the SFD, PSDU symbol qualities) of every frame the demodulator finds."""
    channel = demod.Channel(sync_threshold=sync_threshold)
    found = []
    current = None
    for index, (sample_i, sample_q) in enumerate(samples):
        before = len(channel.events)
        channel.sample(int(sample_i), int(sample_q))
        for event in channel.events[before:]:
            if event[0] == "sfd":
                current = [index, []]
                found.append(current)
            elif current is not None:
                current[1].append(event[2])
    return found


def frame_lqi(found, sfd_sample, length):
    """Lowest PSDU symbol quality of the frame whose SFD lies near sfd_sample (channel samples)."""
    for index, qualities in found:
        if sfd_sample - 8 <= index <= sfd_sample + 40 and len(qualities) >= 2 + 2 * length:
            return min(qualities[2:2 + 2 * length])
    return NOT_RECEIVED


def channel_lqi(job):
    channel_i, channel_q, skip, records, sync_threshold = job
    found = channel_frames(zip(channel_i[skip:], channel_q[skip:]), sync_threshold)
    return {row: frame_lqi(found, sfd - skip, length) for row, sfd, length in records}


def lqi_table(name, adc_i, adc_q, frames, workers, thresholds=None, pass_edge=PASS_EDGE):
    """LQI of each frame record (rows) under each alignment (columns), and the records predicted.
    thresholds maps a partition to its SYNC_THRESHOLD where that is not the reset value, and
    pass_edge is the adc_clk edge of sample 0."""
    thresholds = thresholds or {}
    limit = LQI_SAMPLES[name]
    if limit is not None:
        adc_i = adc_i[:limit]
        adc_q = adc_q[:limit]
    ordered = sorted(frames, key=lambda f: f.sfd_index())
    predicted = len(ordered)
    if limit is not None:
        predicted = 0
        while predicted < len(ordered) and ordered[predicted].end_s() * composite.SAMPLE_RATE_HZ < limit - 2000:
            predicted += 1
    jobs = []
    keys = []
    for delay in range(CAPTURE_DELAYS):
        zeros = pass_edge - 1 - delay
        channel_i, channel_q = channelizer.run(np.concatenate([np.zeros(zeros, np.int64), adc_i]),
                                               np.concatenate([np.zeros(zeros, np.int64), adc_q]))
        for g in range(composite.CHANNELS):
            records = [(row, (zeros + f.sfd_index()) // 16, f.length)
                       for row, f in enumerate(ordered[:predicted]) if f.channel == g and delivery.outcome(f, True).stored]
            for skip in range((ENABLE_ITEMS + 15) // 16 + 1):
                jobs.append((channel_i[g], channel_q[g], skip, records, thresholds.get(g // 4)))
                keys.append((delay, g, skip))
    with multiprocessing.Pool(workers) as pool:
        results = dict(zip(keys, pool.map(channel_lqi, jobs)))
    table = []
    for row, frame in enumerate(ordered[:predicted]):
        g = frame.channel
        for delay in range(CAPTURE_DELAYS):
            for item in range(ENABLE_ITEMS):
                skip = (item - slot_in_block(g) + 15) // 16
                table.append(results[(delay, g, skip)].get(row, NOT_RECEIVED))
    return predicted, table


# The bench's reset_adc run pins its first pass to capture delay ADC_RESET_DELAY, and the second ADC
# reset drops the samples from the cut to the one on the pins at the third adc_clk edge after the
# release (*Busiaro-RXB specification*, section "ADC reset alone"). How many that is depends on
# where the release falls against the clocks, so the restart table holds every gap in RESTART_GAPS.
ADC_RESET_DELAY = 4
RESTART_GAPS = range(632, 656)


def restart_start(adc_i, adc_q, cut):
    global RESTART_CASE
    RESTART_CASE = (adc_i, adc_q, cut)


def restart_job(job):
    gap, g, records = job
    adc_i, adc_q, cut = RESTART_CASE
    zeros = PASS_EDGE - 1 - ADC_RESET_DELAY
    resume = cut + gap
    channel_i, channel_q = channelizer.run(np.concatenate([np.zeros(zeros, np.int64), adc_i[:cut], adc_i[resume:]]),
                                           np.concatenate([np.zeros(zeros, np.int64), adc_q[:cut], adc_q[resume:]]))
    # Every channel restarts its search when the samples resume, so the enable point, which only
    # decides how many channel samples a partition skips after the core reset, no longer counts.
    restart = (zeros + cut) // 16
    found = channel_frames(zip(channel_i[g][restart:], channel_q[g][restart:]))
    received = 0
    for row, sfd, length in records:
        sample = (zeros + cut + sfd - resume) // 16 - restart
        if frame_lqi(found, sample, length) != NOT_RECEIVED:
            received |= 1 << row
    return gap, received


RESTART_CASE = None


def restart_table(frames, adc_i, adc_q, workers):
    """For each gap, the mask of the records after the cut that the model receives."""
    ordered = sorted(frames, key=lambda f: f.sfd_index())
    cut = min(f.stop_index() for f in frames if is_cut(f))
    after = {g: [(row, f.sfd_index(), f.length) for row, f in enumerate(ordered)
                 if f.channel == g and not is_cut(f) and f.sfd_index() > cut and delivery.outcome(f, True).stored]
             for g in range(composite.CHANNELS)}
    jobs = [(gap, g, after[g]) for gap in RESTART_GAPS for g in range(composite.CHANNELS) if after[g]]
    masks = dict.fromkeys(RESTART_GAPS, 0)
    with multiprocessing.Pool(workers, restart_start, (adc_i, adc_q, cut)) as pool:
        for gap, received in pool.map(restart_job, jobs):
            masks[gap] |= received
    return sum(len(r) for r in after.values()), [masks[gap] for gap in RESTART_GAPS]


def write_restart(directory, name, frames, workers):
    adc_i, adc_q = read_adc(directory / f"{name}_adc.hex")
    count, masks = restart_table(frames, adc_i, adc_q, workers)
    header = (f"// Generated by model/gen_cases.py: records of {name} after the ADC reset that the model receives, "
              f"as a mask of record numbers, for gaps of {RESTART_GAPS.start} to {RESTART_GAPS.stop - 1} samples\n")
    lines = [f"{len(RESTART_GAPS):03x}", f"{RESTART_GAPS.start:03x}"] + [f"{m:016x}" for m in masks]
    (directory / f"{name}_restart.hex").write_text(header + "\n".join(lines) + "\n")
    whole = sum(bin(m).count("1") == count for m in masks)
    print(f"{name}: {count} records after the ADC reset, all received at {whole} of {len(masks)} gaps")


def write_lqi(directory, name, frames, workers, variant=None):
    adc_i, adc_q = read_adc(directory / f"{name}_adc.hex")
    thresholds = {}
    settings = ""
    if variant is not None:
        _, partition, value = THRESHOLD_VARIANTS[variant]
        thresholds = {partition: value}
        settings = f" with SYNC_THRESHOLD {value:#x} in partition {partition}"
    predicted, table = lqi_table(name, adc_i, adc_q, frames, workers, thresholds)
    header = (f"// Generated by model/gen_cases.py: LQI of the first {predicted} frame records of {name}"
              f"{settings} under {CAPTURE_DELAYS * ENABLE_ITEMS} alignments\n")
    lines = [f"{CAPTURE_DELAYS * ENABLE_ITEMS:03x}", f"{predicted:03x}"] + [f"{v:03x}" for v in table]
    (directory / f"{variant or name}_lqi.hex").write_text(header + "\n".join(lines) + "\n")
    columns = CAPTURE_DELAYS * ENABLE_ITEMS
    received = [sum(v != NOT_RECEIVED for v in table[r * columns:(r + 1) * columns]) for r in range(predicted)]
    print(f"{variant or name}: LQI of {predicted} frames, received under {min(received)} to {max(received)} of {columns} alignments")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("cases", nargs="*", default=list(CASES) + list(THRESHOLD_VARIANTS))
    args = parser.parse_args()
    directory = pathlib.Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        if name in THRESHOLD_VARIANTS:
            # A variant reads its case's samples from --out, which must hold that case already
            case = THRESHOLD_VARIANTS[name][0]
            frames, _, _, _ = build(case)
            write_lqi(directory, case, frames, args.workers, name)
        else:
            frames = write_case(directory, name)
            write_lqi(directory, name, frames, args.workers)
            if name == "cut":
                write_restart(directory, name, frames, args.workers)


if __name__ == "__main__":
    main()
