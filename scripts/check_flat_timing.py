#!/usr/bin/env python3
"""Gathers the flat timing of the whole hierarchy into one summary and fails on any miss.

A missing or unparsed report, a side with no path, nets without parasitics and
a negative slack are all misses.
"""

import argparse
import re
import sys

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow", "fast")
SLACKS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
NUMBER = r"-?\d+(?:\.\d+)?"
LINE = re.compile(rf"(level|mode|corner|spef_warnings|unannotated|{'|'.join(SLACKS)})(?: (\w+|{NUMBER}))?$")


def read_figures(path):
    """The figures of one report, or the reason why it can't be used."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    figures = {}
    for number, line in enumerate(lines, 1):
        found = LINE.match(line)
        if line == "end":
            figures["end"] = True
            continue
        if not found or found.group(2) is None:
            return None, f"{path}:{number}: unparsed line {line!r}"
        key, value = found.groups()
        if key in SLACKS and value != "none" and not re.fullmatch(NUMBER, value):
            return None, f"{path}:{number}: unparsed figure {line!r}"
        figures[key] = value
    missing = [key for key in ("level", "mode", "corner", "spef_warnings", "unannotated", *SLACKS, "end")
               if key not in figures]
    if missing:
        return None, f"{path}: no {', '.join(missing)} line (a truncated report?)"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="figures of flow/sta/flat_timing.tcl, one for each mode and corner")
    parser.add_argument("--summary", required=True, help="summary table to write")
    arguments = parser.parse_args()

    faults = []
    found = {}
    for path in arguments.reports:
        figures, problem = read_figures(path)
        if problem:
            faults.append(problem)
            continue
        key = (figures["mode"], figures["corner"])
        if key in found:
            faults.append(f"two reports of {key[0]} at {key[1]}")
        found[key] = figures

    levels = {figures["level"] for figures in found.values()}
    rows = ["mode     corner    setup WNS    setup TNS     hold WNS     hold TNS  parasitics"]
    for mode in MODES:
        for corner in CORNERS:
            figures = found.get((mode, corner))
            if figures is None:
                faults.append(f"no report of {mode} at {corner}")
                rows.append(f"{mode:<8} {corner:<6} {'missing':>12}")
                continue
            complete = figures["spef_warnings"] == "0" and figures["unannotated"] == "0"
            parasitics = "complete" if complete else (
                f"{figures['spef_warnings']} SPEF warnings, {figures['unannotated']} nets without")
            if not complete:
                faults.append(f"{mode} at {corner}: parasitics incomplete ({parasitics})")
            values = [figures[key] for key in SLACKS]
            rows.append(f"{mode:<8} {corner:<6} " + " ".join(f"{value:>12}" for value in values) + f"  {parasitics}")
            for key, value in zip(SLACKS, values):
                if value == "none":
                    faults.append(f"{mode} at {corner}: no path for {key}")
                elif float(value) < 0:
                    faults.append(f"{mode} at {corner}: {key} {value} ns")
    for key in sorted(set(found) - {(mode, corner) for mode in MODES for corner in CORNERS}):
        faults.append(f"unexpected report of {key[0]} at {key[1]}")

    title = f"Flat timing of {', '.join(sorted(levels)) or 'nothing'} (ns)"
    verdict = "FLAT TIMING FAIL" if faults else "FLAT TIMING PASS"
    text = "\n".join([title, "", *rows, "", *(f"FAIL: {fault}" for fault in faults), verdict]) + "\n"
    with open(arguments.summary, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
