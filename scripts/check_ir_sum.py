#!/usr/bin/env python3
"""Holds the static IR drop of partition and top together to the specification's limit."""

import argparse
import json
import re
import sys

LIMIT_PCT = 2.0
POWER_SCALE = 1.25
LEVELS = ("rxb_demod", "rxb_top")
VARIANTS = ("func", "shift")
RAILS = ("VDD", "VSS")
DROP = re.compile(r"\s*(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


def read_drops(path):
    """Level, variant and the drop of each rail in percent, from one signoff report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise SystemExit(f"FAIL: cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise SystemExit(f"FAIL: {path}: not JSON ({error})")

    level = report.get("top")
    name = report.get("name", "")
    if level not in LEVELS or not name.startswith(f"{level}-"):
        raise SystemExit(f"FAIL: {path}: run {name!r} of {level!r} is no variant of {', '.join(LEVELS)}")
    variant = name[len(level) + 1:]

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise SystemExit(f"FAIL: {path}: no ir section")
    drops = {}
    for item in check["items"]:
        rail = str(item.get("name", "")).removeprefix("drop/")
        if rail not in RAILS:
            continue
        found = DROP.match(str(item.get("text", "")))
        if not found:
            raise SystemExit(f"FAIL: {path}: drop of {rail} unreadable: {item.get('text')!r}")
        drops[rail] = float(found.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise SystemExit(f"FAIL: {path}: no drop for {', '.join(missing)}")
    return level, variant, drops


def collect(paths):
    """Drops of every level and variant, keyed by (level, variant)."""
    drops = {}
    for path in paths:
        level, variant, rails = read_drops(path)
        if (level, variant) in drops:
            raise SystemExit(f"FAIL: {path}: a second report of {level}-{variant}")
        drops[level, variant] = rails
    missing = [f"{level}-{variant}" for level in LEVELS for variant in VARIANTS if (level, variant) not in drops]
    if missing:
        raise SystemExit(f"FAIL: no report of {', '.join(missing)}")
    return drops


def table(drops):
    """Lines of the sum table, the last one the verdict, and whether any rail failed."""
    # The worst points of the two levels are added even where they lie apart,
    # because the top's report gives only its own worst point.
    lines = [f"{'rail':<5} {'variant':<8} {LEVELS[0]:>10} {LEVELS[1]:>10} {'sum':>8} "
             f"{'x' + str(POWER_SCALE):>8} {'limit':>6}"]
    failed = False
    for variant in VARIANTS:
        for rail in RAILS:
            partition = drops[LEVELS[0], variant][rail]
            top = drops[LEVELS[1], variant][rail]
            total = partition + top
            scaled = total * POWER_SCALE
            verdict = "pass" if scaled <= LIMIT_PCT else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{rail:<5} {variant:<8} {partition:>9.4f}% {top:>9.4f}% {total:>7.4f}% "
                         f"{scaled:>7.4f}% {LIMIT_PCT:>5.1f}%  {verdict}")
    lines.append(f"IR SUM {'FAIL' if failed else 'PASS'}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level's func and shift signoff runs")
    parser.add_argument("--summary", help="file for the table")
    arguments = parser.parse_args()

    lines, failed = table(collect(arguments.reports))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
