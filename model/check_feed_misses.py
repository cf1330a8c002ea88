#!/usr/bin/env python3
"""Judge the frames that workload runs of the feed-delay sweep missed against the demodulator model."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from rxb_model import delivery  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
EDGE = re.compile(r"sample 0 of pass 0 on adc_clk edge (\d+)")
MISSING = re.compile(r"missing: record (\d+) of pass 0, channel (\d+) length (\d+) SFD sample (\d+)")
NOT_DELIVERED = re.compile(r"ERROR [0-9.]+ ns: (\d+) expected frames not delivered")
COUNTERS = re.compile(r"ERROR [0-9.]+ ns: channel (\d+) counters OK (\d+) BAD_FCS (\d+) SHORT (\d+) DROPPED (\d+); sent .*")


class Unread(Exception):
    pass


def read_log(path):
    """adc_clk edge of sample 0, the missed frames as (channel, SFD sample), and the counters lines."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not any(line.startswith("run workload, case workload,") for line in lines):
        raise Unread("not a workload run")
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if len(verdicts) != 1:
        raise Unread("no single bench verdict")
    edges = [int(m.group(1)) for m in map(EDGE.fullmatch, lines) if m]
    if len(edges) != 1:
        raise Unread("no adc_clk edge of sample 0")
    missed = set()
    counters = {}
    not_delivered = 0
    for line in lines:
        if m := MISSING.fullmatch(line):
            missed.add((int(m.group(2)), int(m.group(4))))
        elif m := NOT_DELIVERED.fullmatch(line):
            not_delivered = int(m.group(1))
        elif m := COUNTERS.fullmatch(line):
            counters[int(m.group(1))] = [int(value) for value in m.groups()[1:]]
        elif line.startswith("ERROR"):
            raise Unread(f"an error other than a missed frame: {line}")
    if not_delivered != len(missed):
        raise Unread(f"{not_delivered} frames reported not delivered against {len(missed)} missing lines")
    return verdicts[0], edges[0], missed, counters


def judge(path, workers):
    verdict, edge, missed, counters = read_log(path)
    if verdict == "BENCH PASS" and not missed and not counters:
        return True, "every frame delivered"
    if not missed:
        return False, "bench failed with no missed frame"

    # A missed frame counts nowhere, so its channel's counters read zero.
    for channel, values in counters.items():
        if channel not in {g for g, _ in missed} or any(values):
            return False, f"channel {channel} counters {values} after a missed frame"

    frames, _, _, _ = gen_cases.build("workload")
    adc_i, adc_q = gen_cases.read_adc(CASES / "workload_adc.hex")
    predicted, table = gen_cases.lqi_table("workload", adc_i, adc_q, frames, workers, pass_edge=edge)
    ordered = sorted(frames, key=lambda f: f.sfd_index())[:predicted]
    rows = {(f.channel, f.sfd_index()): row for row, f in enumerate(ordered)}
    unknown = missed - rows.keys()
    if unknown:
        return False, f"missed frames that the case does not hold: {sorted(unknown)}"
    stored = [row for row, f in enumerate(ordered) if delivery.outcome(f, True).stored]
    run = {rows[key] for key in missed}
    columns = len(table) // predicted
    matching = 0
    for column in range(columns):
        model = {row for row in stored if table[row * columns + column] == gen_cases.NOT_RECEIVED}
        matching += model == run
    names = ", ".join(f"record {rows[key]} (channel {key[0]})" for key in sorted(missed))
    if matching == 0:
        return False, f"{names} missed, and no alignment of edge {edge} makes the model miss the same frames"
    return True, f"{names} missed, and the model misses the same frames at {matching} of {columns} alignments of edge {edge}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    failed = 0
    for path in args.logs:
        try:
            passed, reason = judge(path, args.workers)
        except (Unread, OSError) as error:
            passed, reason = False, f"unread log: {error}"
        print(f"{path}: {'accepted' if passed else 'FAIL'}, {reason}")
        failed += not passed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
